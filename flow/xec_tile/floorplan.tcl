source flow/xec_tile/setup.tcl

read_kit_lefs $platform $flavours
read_kit_liberty $platform $corner $flavours
read_verilog $build/synth.v
link_design $design
read_constraints $flow_sdc

# scan flops
source flow/scan_swap.tcl

# core size
# The core holds the scan netlist's cells, as the routed tile will have them, at the planned utilization,
# and is a 3:2 landscape rectangle of whole row pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set shared_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  } else {
    set shared_area [expr {$shared_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [expr {double([[$lib findSite $site] getWidth]) / $dbu}]
  }
}

# port buffers
# Placement puts a buffer at every signal port but the clocks, and the core makes room for them.
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffer_area [expr {double([$port_buffer_master getWidth]) * [$port_buffer_master getHeight] / $dbu / $dbu}]
set buffered_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk_core clk_ring}} {
    incr buffered_ports
  }
}
set placed_area [expr {$cell_area + $buffered_ports * $port_buffer_area}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_area [expr {$placed_area * (1 + $routed_growth) / $utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set row_pairs [expr {round(sqrt($core_area / $aspect_ratio) / (2 * $row_height))}]
  set core_height [expr {2 * $row_pairs * $row_height}]
  set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
  # taps: two end caps a row, one tap every tap distance in alternate rows
  set taps [expr {2 * $row_pairs * (2 + 0.5 * ceil($core_width / $tap_distance))}]
  set core_area [expr {($placed_area * (1 + $routed_growth) + $taps * $tap_area) / $utilization}]
}
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 30 [format "cell area %.1f um2 with port buffers, core %.3f x %.3f um" $placed_area $core_width $core_height]
utl::info FLW 32 [format "planned utilization %.1f%% placed, %.1f%% routed" \
  [expr {100 * ($placed_area * (1 + $placement_growth) + $taps * $tap_area) / ($core_width * $core_height)}] \
  [expr {100 * ($placed_area * (1 + $routed_growth) + $taps * $tap_area) / ($core_width * $core_height)}]]

# lane slices
# Each lane is a vertical slice of the core above a strip along the spine edge. The strip holds the
# exchange, load port, ring segment and configuration registers, and takes their share of the core.
set lane_count [dict size $lanes]
set strip_rows [expr {round(2 * $row_pairs * $shared_area / $cell_area)}]
set strip_top [expr {$core_margin + $strip_rows * $row_height}]
set slice_width [expr {$core_width / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  set left [expr {round(($core_margin + $lane * $slice_width) / $site_width) * $site_width}]
  set right [expr {round(($core_margin + ($lane + 1) * $slice_width) / $site_width) * $site_width}]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($strip_top * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $lanes $lane] {
    $group addInst $inst
  }
}
utl::info FLW 31 [format "%d lane slices of %.2f um above a %.2f um strip" $lane_count $slice_width [expr {$strip_top - $core_margin}]]

# outer edge pins
# Lane L's operation bits sit above lane L's slice.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set pins [list "op_valid\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins "op_word\[[expr {32 * $lane + $bit}]\]"
  }
  place_edge_pins $pins north [expr {$core_margin + $lane * $slice_width}] \
    [expr {$core_margin + ($lane + 1) * $slice_width}] $pin_layer
}

# spine edge pins
# Both clocks sit at the centre with the reset and ring ports beside them. The exchange and load nets,
# which fan out to every lane, come next, and the static and scan pins lie at the ends.
set centre [expr {$core_margin + $core_width / 2}]
set west {}
foreach port {scan_in scan_out tile_id ld_nets ld_half ld_lane ld_tile ld_valid bus_out ring_copy rst_core_n} {
  lappend west {*}[port_bits $port]
}
set east {}
foreach port {ring_in ring_shift ring_out bus_in scan_en} {
  lappend east {*}[port_bits $port]
}
set clock_gap 1.0
place_edge_pins {clk_core clk_ring} south [expr {$centre - $clock_gap}] [expr {$centre + $clock_gap}] $pin_layer
place_edge_pins $west south $core_margin [expr {$centre - $clock_gap}] $pin_layer
place_edge_pins $east south [expr {$centre + $clock_gap}] $core_right $pin_layer

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $build/floorplan.odb
