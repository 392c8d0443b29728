source flow/xec_tile/setup.tcl

# hold in shift
# A session of its own after the functional repair, with the shift SDC that sign-off reads. OpenSTA keeps the
# port budgets' reference pins across modes, so the two SDCs do not share a session. scan_en stays free.
set stage $::env(STAGE)
read_kit_corners $platform $repair_corners $flavours
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints constraints/xec_tile/shift.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set parasitics [expr {$stage eq "cts" ? "-placement" : "-global_routing"}]
estimate_parasitics $parasitics
report_worst_slack -min -digits 1 > $build/${stage}_shift.txt

unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
if {$stage eq "cts"} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_connect
  detailed_placement
} else {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/grt_congestion_shift.rpt
}
set_dont_use $dont_use
check_placement
check_supplies

estimate_parasitics $parasitics
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $build/${stage}_shift_check_setup.txt
report_worst_slack -min -digits 1 >> $build/${stage}_shift.txt
report_worst_slack -max -digits 1 >> $build/${stage}_shift.txt
foreach corner $repair_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build/${stage}_shift_hold_$corner.txt
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < 0} {
  utl::error FLW 65 [format "hold in shift misses by %.1f ps after repair, see %s" $hold $build/${stage}_shift_hold_FF.txt]
}

write_db $build/$stage.odb
