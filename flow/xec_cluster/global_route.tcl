source flow/xec_cluster/setup.tcl

read_kit_corners $platform $repair_corners $flavours
foreach view_corner $repair_corners {
  read_liberty -corner $view_corner $platform/lib/NLDM/$sram.lib
  read_liberty -corner $view_corner $tile_views/${tile}_$view_corner.lib
}
read_db $build/cts.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# port budgets on the routed estimate
# The SDC is read after the parasitics, as at_mean_arrival picks its reference register from the arrivals.
set ::clock_tree_built 1
read_constraints $flow_sdc
report_worst_slack -max -digits 1 > $build/grt_slack_before_repair.txt
report_worst_slack -min -digits 1 >> $build/grt_slack_before_repair.txt
report_tns -digits 1 >> $build/grt_slack_before_repair.txt

# repair on routed wires
# The nets that repair changes are routed again, and in the crowded memory channel some take detours that
# break the slew limit anew, so repair goes round until the slews are clean.
for {set round 1} {$round <= 4} {incr round} {
  set violations [sta::max_slew_violation_count]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 60 [format "repair round %d: %d pins over the slew limit, hold %.1f ps" $round $violations $hold]
  if {$round > 1 && $violations == 0 && $hold >= 0} break
  repair_design -slew_margin $routed_slew_margin -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
  # Every input whose registers sit late on the tree needs a delay cell or two, more than the default
  # share of buffers allows at a top of 7,500 cells. Shift paths are included, because scan_en is free here.
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100 -verbose
  global_route -start_incremental
  move_off_tiles $tile
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# fill
# Fill goes in before detailed routing, so that the router sees the decap cells' M1.
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# routed timing estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/grt_slack.txt
report_worst_slack -min -digits 1 >> $build/grt_slack.txt
report_tns -digits 1 >> $build/grt_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/grt_slack.txt
report_design_area >> $build/grt_slack.txt
foreach view_corner $repair_corners {
  report_checks -path_delay max -scenes $view_corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build/grt_timing_$view_corner.txt
  report_checks -path_delay min -scenes $view_corner -group_path_count 5 -digits 1 >> $build/grt_timing_$view_corner.txt
}

write_db $build/grt.odb
check_constraints $build/grt_check_setup.txt
