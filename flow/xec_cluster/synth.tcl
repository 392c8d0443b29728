yosys -import

# hardened views
# The tile is a hardened macro at this level. Its Liberty view stands in for its RTL, which make leaves
# out of the file list, so the tile instances stay black boxes with the view's ports.
read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_liberty -lib $::env(TILE_VIEWS)/xec_tile_SS.lib

source flow/synth.tcl

# tile reset registers
# Each tile keeps a reset register of its own, which synthesis would merge with the others of equal input.
select -assert-count 8 c:*u_spine.rst_tile_n* t:DFF* %i
set file [open $out/synth_cells.txt a]
puts $file "tile reset registers 8"
close $file
