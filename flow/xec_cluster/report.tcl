source flow/xec_cluster/setup.tcl

# one mode and one corner a session, as sign-off reads them
set mode $::env(MODE)
set corner $::env(CORNER)
set out $build/report/${mode}_$corner
read_kit_liberty $platform $corner $flavours
read_liberty $platform/lib/NLDM/$sram.lib
read_liberty $tile_views/${tile}_$corner.lib
read_db $build/final.odb

# Sign-off holds scan_en by case analysis in every mode, so it is not left free here.
unset test_pins_free
set ::clock_tree_built 1
read_spef $build/final.spef
read_constraints constraints/xec_cluster/$mode.sdc

check_constraints $out.check_setup.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.txt
set file [open $out.txt w]
foreach {check side} {setup max hold min} {
  puts $file [format "%-5s %8.1f ps  tns %8.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# insertion and skew
# The tiles' registers are reached at their clock pin's arrival and the insertion that the tile's view
# gives, so the spread over every register of the cluster is taken over both.
set block [ord::get_db_block]
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile} {
    foreach pin {clk_core clk_ring} {
      set pin_arrival [get_property [get_pins [[$inst findITerm $pin] getName]] arrival_max_rise]
      if {$pin_arrival eq "" || abs($pin_arrival) > 1e6} continue
      puts $file [format "%-10s %-9s pin %6.1f ps" [$inst getName] $pin $pin_arrival]
      foreach kind {min max} {
        lappend arrivals [list [$inst getName]/$pin/$kind \
          [expr {$pin_arrival + [view_insertion $tile_views/${tile}_$corner.lib $pin $kind]}]]
      }
    }
  } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
    set pin_arrival [get_property [get_pins [[$inst findITerm CLK] getName]] arrival_max_rise]
    if {$pin_arrival eq "" || abs($pin_arrival) > 1e6} continue
    lappend arrivals [list [$inst getName] $pin_arrival]
  }
}
if {[llength $arrivals]} {
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] early_name early
  lassign [lindex $sorted end] late_name late
  puts $file [format "registers and tile views: earliest %.1f ps (%s), latest %.1f ps (%s), spread %.1f ps" \
    $early $early_name $late $late_name [expr {$late - $early}]]
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $file [format "%-14s mean insertion %6.1f ps" $clock [mean_clock_arrival $clock]]
}
close $file
report_clock_skew -digits 1 >> $out.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.txt
