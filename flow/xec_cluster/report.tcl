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

# port budget references
# at_mean_arrival names the register nearest each clock's mean arrival, which every port budget of that
# clock counts from.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $file [format "reference %-14s %s" $clock $pin]
}

# mean register arrival by column
# A column's tile registers are reached at its two tiles' clock pins plus the mean insertion of the tile's
# views. The top's registers are grouped by the multiplexer that clocks them, and the tile reset registers
# by column.
set column_arrivals {}
set tile_reset_registers {}
foreach tile_inst [tile_insts] {
  lappend tile_reset_registers [lindex [tile_reset_cells $tile_inst] 0]
}
foreach tile_inst [tile_insts] {
  set column [string index [$tile_inst getName] end]
  foreach kind {core ring} {
    set pin_arrival [get_property [get_pins [[$tile_inst findITerm clk_$kind] getName]] arrival_max_rise]
    if {$pin_arrival eq "" || abs($pin_arrival) > 1e6} continue
    dict lappend column_arrivals "column$column tile clk_$kind" \
      [expr {$pin_arrival + [view_mean_insertion $tile_views/${tile}_${corner}_insertion.txt clk_$kind]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} continue
  set pin_arrival [get_property [get_pins [[$inst findITerm CLK] getName]] arrival_max_rise]
  if {$pin_arrival eq "" || abs($pin_arrival) > 1e6} continue
  set mux [clock_mux [$inst findITerm CLK]]
  if {$inst in $tile_reset_registers} {
    set group "[string map {u_mux_core_ {}} $mux] tile reset registers"
  } elseif {$mux eq ""} {
    set group "registers behind no multiplexer"
  } else {
    set group "$mux registers"
  }
  dict lappend column_arrivals $group $pin_arrival
}
foreach group [lsort [dict keys $column_arrivals]] {
  set values [dict get $column_arrivals $group]
  puts $file [format "arrival %-36s mean %6.1f ps over %4d" $group \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# operation inputs by column
# The hold slack at each tile's operation pins, and the cells between the port's own buffer and the pin.
set op_slacks {}
set op_cells {}
foreach tile_inst [tile_insts] {
  set column [string index [$tile_inst getName] end]
  foreach iterm [$tile_inst getITerms] {
    if {![string match op_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$iterm getName]] slack_min]
    if {$slack eq "" || abs($slack) > 1e6} continue
    dict lappend op_slacks $column $slack
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set net [[first_input $cell] getNet]
      if {![llength [$net getBTerms]]} {
        dict incr op_cells "$column [expr {[string match HB* [[$cell getMaster] getName]] ? "delay" : "buffer"}]"
      }
    }
  }
}
for {set column 0} {$column < 4} {incr column} {
  if {![dict exists $op_slacks $column]} continue
  set values [dict get $op_slacks $column]
  set counts [lmap kind {delay buffer} {
    expr {[dict exists $op_cells "$column $kind"] ? [dict get $op_cells "$column $kind"] : 0}
  }]
  puts $file [format "operation inputs column %d: hold worst %6.1f ps, mean %6.1f ps over %d pins, %s" $column \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] \
    [format "%d delay cells and %d buffers after the port buffers" {*}$counts]]

}
close $file
report_clock_skew -digits 1 >> $out.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.txt
