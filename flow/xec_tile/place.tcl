source flow/xec_tile/setup.tcl

read_kit_liberty $platform $corner $flavours
read_db $build/pdn.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
# scan_en is kept out of the placer's repair and gets a tree of its own below.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density

# lane slices guide global placement only
# Repair and clock buffers join no lane, and the legalizer keeps every other cell out of a slice, so the
# slices are removed once the lanes have their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port buffers
unset_dont_touch [get_nets scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# scan enable tree
# scan_en reaches every flop, and repair had buffered it with 233 small buffers. It gets a tree of its own:
# a buffer for each bin of flops, and one for each column of bins. Its delay is free, because scan_en only
# changes with the clocks parked.
set enable_net [[net_driver_of_inst [[lindex [net_loads [[$block findBTerm scan_en] getNet]] 0] getInst]] getNet]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set bin_width [expr {double([$core dx]) / $enable_columns}]
set bin_height [expr {double([$core dy]) / $enable_rows}]
set bins {}
foreach load [net_loads $enable_net] {
  set box [[$load getInst] getBBox]
  set column [expr {min($enable_columns - 1, int(([$box xMin] - [$core xMin]) / $bin_width))}]
  set row [expr {min($enable_rows - 1, int(([$box yMin] - [$core yMin]) / $bin_height))}]
  dict lappend bins [list $column $row] $load
}
set leaves {}
dict for {bin loads} $bins {
  lassign $bin column row
  set x 0.0
  set y 0.0
  set pins {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
    lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  }
  set location [list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]]
  insert_buffer -buffer_cell $enable_leaf_buffer -load_pins $pins -location $location \
    -buffer_name scan_enable_leaf -net_name scan_enable_leaf_net
  set leaf [[net_driver [[lindex $loads 0] getNet]] getInst]
  dict lappend leaves $column [list [$leaf getName] $location]
}
dict for {column buffers} $leaves {
  set y 0.0
  set pins {}
  foreach buffer $buffers {
    lassign $buffer name location
    set y [expr {$y + [lindex $location 1]}]
    lappend pins [get_pins $name/A]
  }
  set x [expr {([$core xMin] + ($column + 0.5) * $bin_width) / $dbu}]
  insert_buffer -buffer_cell $enable_column_buffer -load_pins $pins -location [list $x [expr {$y / [llength $buffers]}]] \
    -buffer_name scan_enable_column -net_name scan_enable_column_net
}

# electrical repair
# Synthesis leaves one tie cell of each kind for every constant in the tile, so each load gets its own.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
global_connect

# legal placement
detailed_placement
check_placement
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing
estimate_parasitics -placement
check_constraints $build/place_check_setup.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/place_timing.txt
report_worst_slack -max -digits 1 > $build/place_slack.txt
report_tns -digits 1 >> $build/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_slack.txt
report_design_area >> $build/place_slack.txt

# placed cells by unit and flavour
set units {}
set flavour_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  dict incr flavour_count $flavour
  set name [$inst getName]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    dict incr units [regsub -all {\\?\[\d+\\?\]} $unit {}]
  } elseif {[regexp {^cell_\d+$|\$} $name]} {
    dict incr units $design
  } else {
    dict incr units repair
  }
}
set all [tcl::mathop::+ {*}[dict values $units]]
set file [open $build/place_cells.txt w]
dict for {unit count} $units {
  puts $file [format "%-16s %7d" $unit $count]
}
puts $file [format "%-16s %7d" total $all]
dict for {flavour count} $flavour_count {
  puts $file [format "%-16s %7d %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $all}]]
}
close $file

write_db $build/placed.odb
