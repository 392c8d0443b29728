source flow/xec_tile/setup.tcl

# one mode and one corner a session, as sign-off reads them
set mode $::env(MODE)
set corner $::env(CORNER)
set out $build/report/${mode}_$corner
read_kit_liberty $platform $corner $flavours
read_db $build/final.odb

# Sign-off holds scan_en by case analysis in every mode, so it is not left free here.
unset test_pins_free
set ::clock_tree_built 1
read_spef $build/final.spef
read_constraints constraints/xec_tile/$mode.sdc

# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes no edge through the gate, so
# the gated registers are left untimed here (sign-off times them). Their shift paths are the func paths
# with scan_en free, on the same tree, which the flow repairs.
if {$mode eq "shift"} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $out.check_setup.txt
} else {
  check_constraints $out.check_setup.txt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.txt
set file [open $out.txt w]
foreach {check side} {setup max hold min} {
  puts $file [format "%-5s %8.1f ps  tns %8.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $file [format "%-12s mean insertion %6.1f ps" $clock [mean_clock_arrival $clock]]
}
close $file
report_clock_skew -digits 1 >> $out.txt
report_clock_latency -digits 1 >> $out.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.txt
