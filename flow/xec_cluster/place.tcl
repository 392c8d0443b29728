source flow/xec_cluster/setup.tcl

read_kit_liberty $platform $corner $flavours
read_liberty $platform/lib/NLDM/$sram.lib
read_liberty $tile_views/${tile}_$corner.lib
read_db $build/pdn.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# Every switching port is driven or received by a buffer of its own, placed near the pin.
buffer_ports -inputs -outputs
join_port_cells memory {mem_*}
join_port_cells north {ring_* scan_* test_mode}
join_port_cells south {rst_*}
join_port_cells east {res_out*}

# global placement
# The placer's rebuffering stops on the static test nets behind their port buffers (RSZ-2008, wire step
# options empty), so those nets are held during global placement and repaired with the rest afterwards.
set block [ord::get_db_block]
set test_nets {}
foreach port {scan_en test_mode} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend test_nets [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach net $test_nets {
  $net setDoNotTouch 1
}
global_placement -timing_driven -density $place_density
foreach net $test_nets {
  $net setDoNotTouch 0
}

# placement regions
# The regions steer global placement alone. Once new cells join a group, the legalizer packs the whole group
# again: legalized with its regions, the memory unit moved up to 35 um from the channel's middle to its
# ends, which then held every cell that the router failed on. They are removed here, so that legalization
# moves cells only locally, and the cells that global placement left on a tile are first moved off it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
move_off_tiles $tile

# tie cells
# One tie cell for each load, so that the tile straps and the tied scan outputs take no long tie nets.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# electrical repair
estimate_parasitics -placement
repair_design
move_off_tiles $tile
global_connect

# legal placement
# Legalizing moves cells out of the macros, so the nets are repaired again at their legal places.
detailed_placement
estimate_parasitics -placement
repair_design
move_off_tiles $tile
global_connect
detailed_placement
check_placement
check_supplies

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place_timing.txt
report_worst_slack -max -digits 1 > $build/place_slack.txt
report_tns -digits 1 >> $build/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_slack.txt
report_design_area >> $build/place_slack.txt
report_worst_slack -min -digits 1 > $build/place_hold.txt
report_tns -min -digits 1 >> $build/place_hold.txt

# placed cells of the top by unit and flavour
# Macros and taps are left out. Port buffers are counted apart from the buffers of repair and placement.
set units {}
set flavour_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
  dict incr flavour_count $flavour
  set name [$inst getName]
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    dict incr units $unit
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    dict incr units ports
  } elseif {[regexp {^cell_\d+$} $name]} {
    dict incr units $design
  } else {
    dict incr units repair
  }
}
set all [tcl::mathop::+ {*}[dict values $units]]
set file [open $build/place_cells.txt w]
foreach unit [lsort [dict keys $units]] {
  puts $file [format "%-16s %7d" $unit [dict get $units $unit]]
}
puts $file [format "%-16s %7d" total $all]
dict for {flavour count} $flavour_count {
  puts $file [format "%-16s %7d %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $all}]]
}
close $file

write_db $build/placed.odb
check_constraints $build/place_check_setup.txt
