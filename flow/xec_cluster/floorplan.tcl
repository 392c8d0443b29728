source flow/xec_cluster/setup.tcl

read_kit_lefs $platform $flavours
read_lef $platform/lef/$sram.lef
read_lef $tile_views/$tile.lef
read_kit_liberty $platform $corner $flavours
read_liberty $platform/lib/NLDM/$sram.lib
read_liberty $tile_views/${tile}_$corner.lib
read_verilog $build/synth.v
link_design $design
read_constraints $flow_sdc

# scan flops
source flow/scan_swap.tcl

# outline
# The tile size comes from its abstract. Four tile columns stand east of the west end, the two rows face
# each other across the spine, and a strip along the north and south edges holds the operation port
# buffers between the edge pins and the tiles' outer-edge pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile_master [$db findMaster $tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_master [$db findMaster $sram]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Macro corners sit on a common multiple of the site width and the M5 track pitch, so that the tiles' pins
# fall on the cluster's tracks.
set macro_step 0.432
set west_end [snap [expr {2 * $sram_width + $memory_channel + $sram_to_tile}] $macro_step]
set column_pitch [snap [expr {$tile_width + $tile_gap}] $macro_step]
set die_width [snap [expr {$west_end + 3 * $column_pitch + $tile_width + $east_margin}] $site_width]
set die_height [expr {2 * $outer_strip + 2 * $tile_height + $spine_height}]
set south_row_y $outer_strip
set spine_low [expr {$outer_strip + $tile_height}]
set spine_high [expr {$spine_low + $spine_height}]
set spine_axis [expr {($spine_low + $spine_high) / 2}]
set north_row_y $spine_high
# The rows stop one row short of the north and south edges, so that the outermost rails and their vias
# lie inside the die.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 50 [format "cluster %.3f x %.3f um, tile %.3f x %.3f um, west end %.3f um" \
  $die_width $die_height $tile_width $tile_height $west_end]

# tiles
# The north row is upright and the south row mirrored about the spine axis, so both spine edges face
# the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_end + $column * $column_pitch}]
  place_macro -macro_name u_tile_n$column -location [list $x $north_row_y] -orientation R0 -exact
  place_macro -macro_name u_tile_s$column -location [list $x $south_row_y] -orientation MX -exact
  set tap_x($column) [expr {$x + $tile_width / 2}]
}
set east_margin_x [expr {$x + $tile_width}]

# srams
# Two columns of two at the west end, the spine axis between the two of each column. The west column is
# flush with the west edge and mirrored, so that its pins face east across the memory channel to the pins
# of the upright east column.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend srams [$inst getName]
  }
}
set sram_east_x [snap [expr {$sram_width + $memory_channel}] $macro_step]
set sram_north_y [snap $spine_high 0.048]
set sram_south_y [snap [expr {$spine_low - $sram_height}] 0.048]
set sram_places [list \
  [list 0 $sram_north_y MY] [list $sram_east_x $sram_north_y R0] \
  [list 0 $sram_south_y MY] [list $sram_east_x $sram_south_y R0]]
foreach name [lsort $srams] place $sram_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set sram_top [expr {$sram_north_y + $sram_height}]
set channel_low $sram_width
set channel_high $sram_east_x

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# channel widths as placed
set gaps {}
for {set column 0} {$column < 3} {incr column} {
  set west_box [[$block findInst u_tile_n$column] getBBox]
  set east_box [[$block findInst u_tile_n[expr {$column + 1}]] getBBox]
  lappend gaps [format %.3f [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]]
}
set sram_gap [expr {double([[[$block findInst u_tile_n0] getBBox] xMin]) / $dbu - $sram_east_x - $sram_width}]
utl::info FLW 51 [format "channels: memory %.3f, spine %.3f, tile gaps %s, sram to tile %.3f, east margin %.3f um" \
  [expr {$channel_high - $channel_low}] $spine_height [join $gaps " "] $sram_gap [expr {$die_width - $east_margin_x}]]

# taps
# Rows are cut around the macros. A halo keeps cells off the macros' edges, where their pins are reached.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# placement regions
# The ring port logic stands in the strip north of the srams and the reset synchronizers and scan phase
# counter in the strip south of them, the memory unit in the channel between the sram pin edges. The
# spine registers sit at the spine centre, which halves their reach to the far tiles, and the res_out
# registers along the east edge.
set clock_muxes [insts_under {u_scan_clocks.u_mux_}]
set tap_buffers {}
foreach inst $clock_muxes {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match u_scan_clocks.* [[$iterm getInst] getName]]} {
      dict lappend tap_buffers [$inst getName] [$iterm getInst]
    }
  }
}
set scan_clock_logic {}
foreach inst [insts_under {u_scan_clocks.}] {
  if {$inst ni $clock_muxes && $inst ni [concat {*}[dict values $tap_buffers]]} {
    lappend scan_clock_logic $inst
  }
}
set result_logic [port_drivers [lmap bit [port_bits res_out] {$block findBTerm $bit}]]
set tile_reset_logic {}
foreach inst [tile_insts] {
  lappend tile_reset_logic {*}[tile_reset_cells $inst]
}
# The column 3 multiplexer clocks the east edge, so every register behind it stands there too. The reset
# register of the east edge had been placed at the spine centre, 140 um from its branch, and the tree's
# repair gave it a copy of the branch root that left it 130 ps early.
set pending [list [[[$block findInst u_scan_clocks.u_mux_core_column3.u_mux] findITerm Y] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match u_scan_clocks.* [$inst getName]]} {
      lappend pending [[net_driver_of_inst $inst] getNet]
    } elseif {$inst ni $result_logic && $inst ni $tile_reset_logic} {
      lappend result_logic $inst
    }
  }
}
set spine_logic {}
foreach inst [insts_under {u_spine.}] {
  if {$inst ni $result_logic && $inst ni $tile_reset_logic} {
    lappend spine_logic $inst
  }
}
set memory_logic {}
foreach inst [insts_under {u_memx.}] {
  if {![[$inst getMaster] isBlock]} {
    lappend memory_logic $inst
  }
}
set spine_centre [expr {($tap_x(1) + $tap_x(2)) / 2}]
set result_low [expr {$spine_axis - $tile_height / 2}]
set result_high [expr {$spine_axis + $tile_height / 2}]
make_region north [list 0 [expr {$sram_top + $macro_halo}] $west_end $die_height] [insts_under {u_ring_top.}]
make_region south [list 0 0 $west_end [expr {$sram_south_y - $macro_halo}]] \
  [concat [insts_under {u_reset_core. u_reset_ring.}] $scan_clock_logic]
make_region memory [list [expr {$channel_low + $macro_halo}] [expr {$sram_south_y - $macro_halo}] \
  [expr {$channel_high - $macro_halo}] [expr {$sram_top + $macro_halo}]] $memory_logic
make_region spine [list [expr {$spine_centre - $spine_region_width / 2}] $spine_low \
  [expr {$spine_centre + $spine_region_width / 2}] $spine_high] $spine_logic
make_region east [list $east_margin_x $result_low $die_width $result_high] $result_logic

# clock taps
# Each column tap holds that column's core and ring multiplexers on the spine axis, midway along the
# column, so the shift phases enter the tile trees only there. The roots of the west end's own branches
# stand on the axis in the memory channel.
set tap_x(west) [expr {($channel_low + $channel_high) / 2}]
foreach column {0 1 2 3 west} {
  set name [expr {$column eq "west" ? "west" : "column$column"}]
  set x [expr {$tap_x($column) - 1.0}]
  foreach kind {core ring} {
    set mux u_scan_clocks.u_mux_${kind}_$name
    set parts [list [$block findInst $mux.u_select_inv] [$block findInst $mux.u_mux]]
    if {[dict exists $tap_buffers $mux.u_mux]} {
      lappend parts {*}[dict get $tap_buffers $mux.u_mux]
    }
    foreach inst $parts {
      fix_cell $inst $x [expr {$kind eq "core" ? $spine_axis : $spine_axis - $row_height}]
      set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $site_width}]
    }
  }
}

# tile reset registers
# Each tile's reset register stands in the spine beside the tile's reset pin, clear of the tap cells on the
# axis, with the inverter that drives the pin next to it.
foreach tile_inst [tile_insts] {
  set pin_box [[$tile_inst findITerm rst_core_n] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set tile_box [$tile_inst getBBox]
  if {[$tile_box yMin] > $spine_axis * $dbu} {
    set y [expr {double([$tile_box yMin]) / $dbu - $macro_halo - 2 * $row_height}]
  } else {
    set y [expr {double([$tile_box yMax]) / $dbu + $macro_halo + $row_height}]
  }
  foreach inst [tile_reset_cells $tile_inst] {
    fix_cell $inst $x $y
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $site_width}]
  }
}

# operation pins
# Every operation bit enters on the outer edge right above or below the tile pin that it feeds.
foreach bterm [$block getBTerms] {
  if {![string match op_t* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] ne $tile_master} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] > $spine_axis * $dbu ? $die_height - 0.048 : 0.048}]
    place_pin -pin_name [$bterm getName] -layer $edge_pin_layer -location [list $x $y] \
      -pin_size {0.024 0.096} -force_to_die_boundary
  }
}

# west edge pins
# Memory ports cross the west sram column on M6 to their registers in the channel. The ring, scan and
# test pins stand in the north strip beside the ring logic.
set memory_pins {}
foreach port {mem_req_valid mem_req_write mem_req_unknown mem_req_bank mem_req_addr mem_req_wmask
              mem_req_quarter mem_req_tile mem_req_lane mem_req_half mem_req_wx mem_rd_value} {
  lappend memory_pins {*}[port_bits $port]
}
place_side_pins $memory_pins west $sram_south_y $sram_top $memory_pin_layer
set north_pins {}
foreach port {ring_in ring_shift ring_update ring_out scan_en test_mode scan_in scan_out} {
  lappend north_pins {*}[port_bits $port]
}
place_side_pins $north_pins west [expr {$sram_top + 1.0}] [expr {$die_height - 1.0}] $side_pin_layer

# east edge pins
place_side_pins [port_bits res_out] east $result_low $result_high $side_pin_layer

# clock and reset pins
# The core, scan and ring clocks enter side by side at the southwest corner, the resets beside them.
place_edge_pins {clk_core clk_scan clk_ring rst_core_n rst_ring_n} south 1.0 6.0 $edge_pin_layer

write_db $build/floorplan.odb
