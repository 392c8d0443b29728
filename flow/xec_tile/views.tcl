source flow/xec_tile/setup.tcl

# one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output, which hides hold
# misses at the cluster.
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views/skeleton
read_kit_liberty $platform $corner $flavours
read_db $build/final.odb

# pin list of the views
# scripts/view_tables.py replaces every data pin's timing with tables measured on the extracted tile, so
# the model gives the pins, their capacitance and the clock pins' own groups. It is written without a
# driving cell on the clocks, because it counts that cell into every arc. The clocks take the middle of
# the edge range that the cluster delivers, and the parasitics are read after the constraints, because a
# load set after them is timed wrongly until they are read again.
set timing_views 1
set ::clock_tree_built 1
read_constraints $flow_sdc
set_input_transition 20 [get_ports {clk_core clk_ring}]
read_spef $build/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/skeleton/${design}_$corner.lib

# mean register insertion
# The model gives only the earliest and latest register of each clock. The cluster aims its own registers'
# branches at the mean, which is written beside the model.
set file [open $views/${design}_${corner}_insertion.txt w]
foreach clock {clk_core clk_ring} {
  puts $file [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $file

# abstract
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
