source flow/xec_cluster/setup.tcl

read_kit_corners $platform $repair_corners $flavours
foreach view_corner $repair_corners {
  read_liberty -corner $view_corner $platform/lib/NLDM/$sram.lib
  read_liberty -corner $view_corner $tile_views/${tile}_$view_corner.lib
}
read_db $build/cts_tree.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# port budgets follow the tree
# The SDC is read once the parasitics are estimated, because at_mean_arrival picks its reference register
# from the arrivals at that moment. Read first, it chose one 11 ps later at FF than sign-off does, and the
# operation inputs' hold cells were left out (up to -7.1 ps at FF in sign-off).
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# setup repair
# Gate cloning is left out: it copied a branch root and hung a register on the copy ahead of the branch's
# delay, which left u_spine.reset_east_n 131 ps early. Hold waits for global route, because the placement
# estimate errs on the top's clock by column: 4,979 delay cells put in here left 2,124 inputs short at
# global route, against 2,258 without them.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose
move_off_tiles $tile
global_connect
detailed_placement
check_placement
check_supplies

# tree timing
estimate_parasitics -placement
report_clock_latency -digits 1 > $build/cts_latency.txt
foreach view_corner $repair_corners {
  report_checks -path_delay max -scenes $view_corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build/cts_timing_$view_corner.txt
  report_checks -path_delay min -scenes $view_corner -group_path_count 5 -digits 1 >> $build/cts_timing_$view_corner.txt
}
report_worst_slack -max -digits 1 > $build/cts_slack.txt
report_worst_slack -min -digits 1 >> $build/cts_slack.txt
report_tns -digits 1 >> $build/cts_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/cts_slack.txt
report_design_area >> $build/cts_slack.txt

write_db $build/cts.odb
check_constraints $build/cts_check_setup.txt
