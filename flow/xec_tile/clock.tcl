source flow/xec_tile/setup.tcl

read_kit_corners $platform $repair_corners $flavours
read_db $build/scan.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires
# The platform estimates clock wires at 51 ohm/um. The tree's trunks lie on M5 and M6, and M5 has
# 19 ohm/um, so the buffers are spaced for M5.
set_wire_rc -clock -layer $clock_wire_layer

# clock gates
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# clock trees
# Trees are built on clock_tree_nets alone, and the other gated nets keep their gate as their only driver.
# The gates are sinks of the core tree. CTS takes the nets as one string of database names, which keep
# their escaped brackets.
set tree_nets {}
foreach net [$block getNets] {
  foreach pattern $clock_tree_nets {
    if {[string match $pattern [$net getName]]} {
      lappend tree_nets [$net getName]
      break
    }
  }
}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load -repair_clock_nets
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_skew -digits 1 > $build/cts_skew_before_repair.txt

# register groups
# Each register joins the group of the clock gate that drives it, named by the gate's output net, or the
# group ungated.
set groups {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  set group ungated
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set group [[[[$driver getInst] findITerm GCLK] getNet] getName]
      break
    }
    set net [[first_input [$driver getInst]] getNet]
  }
  dict set groups [string map {\\ ""} [$inst getName]] $group
}

# Mean clock arrival in ps at a corner over each group of a clock's registers.
proc group_arrivals {clock corner groups} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set group [dict get $groups [get_full_name [$pin instance]]]
    dict lappend sums $group [dict get $corners $corner]
  }
  return [dict map {group times} $sums {expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Puts clock buffers at the root net of each branch (a dict of group and net), one a round, until the
# group's mean arrival comes within half a buffer delay of target.
proc delay_branches {clock corner groups branches target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [group_arrivals $clock $corner $groups]
  set steps [dict map {group net} $branches {expr 0.0}]
  set counts [dict map {group net} $branches {expr 0}]
  for {set round 0} {$round < 12} {incr round} {
    set delayed 0
    dict for {group net_name} $branches {
      if {[dict get $counts $group] == 12} continue
      if {$target - [dict get $arrivals $group] <= [dict get $steps $group] / 2} continue
      set net [$block findNet $net_name]
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
      } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      }
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      # A gate without a tree can sit 30 um from its registers, and one buffer beside it then drives the
      # whole wire (75.6 ps of slew at TT in tile-route-2). A buffer on a net of registers goes to their centre.
      set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
      if {[llength $loads] && [llength [lsearch -all -inline -not -exact [lmap load $loads {[$load getMTerm] getName}] CLK]] == 0} {
        set x 0.0
        set y 0.0
        foreach load $loads {
          set load_box [[$load getInst] getBBox]
          set x [expr {$x + ([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu}]
          set y [expr {$y + ([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu}]
        }
        set location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
      }
      insert_buffer -buffer_cell $::clock_root_buffer -net [get_nets $net_name] \
        -buffer_name clkbuf_delay_[incr ::delay_buffers] -location $location
      dict incr counts $group
      incr delayed
    }
    if {!$delayed} break
    estimate_parasitics -placement
    set next [group_arrivals $clock $corner $groups]
    dict for {group net_name} $branches {
      set change [expr {[dict get $next $group] - [dict get $arrivals $group]}]
      if {$change > 0} {
        dict set steps $group $change
      }
    }
    set arrivals $next
  }
  dict for {group net_name} $branches {
    utl::info FLW 62 [format "%s: %d delay buffers, mean arrival %.1f ps against %.1f ps" $group \
      [dict get $counts $group] [dict get $arrivals $group] $target]
  }
}

# branch balance
set delay_buffers 0
# Clock gates without a tree of their own (clk_op, clk_ex) clock their registers 20 to 50 ps ahead of the
# core tree's mean at SS, and the ungated registers hang on the register branch that CTS times apart from the
# gates. The ring tree reaches the ring segment about 100 ps before the core tree's mean, and in shift, where
# one phase clocks both pins, the ring-launched outputs then miss hold. Each branch is delayed at its root to
# the core tree's mean at SS.
set corner [lindex $repair_corners 0]
set target [mean_clock_arrival clk_core $corner]
set branches {ungated clk_core_regs}
foreach group [lsort -unique [dict values $groups]] {
  set net [$block findNet $group]
  if {$net ne "NULL" && [lsearch -exact $tree_nets $group] < 0} {
    dict set branches $group $group
  }
}
delay_branches clk_core $corner $groups $branches $target
delay_branches clk_ring $corner [dict map {name group} $groups {string cat ring}] {ring clk_ring} \
  [mean_clock_arrival clk_core $corner]
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree
read_constraints $flow_sdc

# timing repair
# Setup is repaired at SS and hold at FF, the scan paths included, because scan_en is free here. Hold in
# shift, where one phase clocks both trees, is repaired in the next session (shift_hold.tcl).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# The kit's delay cells are barred with the other xp cells, and are freed for hold repair alone.
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $dont_use
global_connect
detailed_placement
check_placement
check_supplies

# tree timing
estimate_parasitics -placement
check_constraints $build/cts_check_setup.txt
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}
set file [open $build/cts_clocks.txt w]
puts $file "clock buffers $clock_cells"
foreach clock {clk_core clk_ring} {
  foreach corner $repair_corners {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [lmap {pin corners} $pins {expr {1e12 * [dict get $corners $corner]}}]
    puts $file [format "%-10s %-3s mean insertion %6.1f ps, registers %6.1f to %6.1f ps, skew %5.1f ps" $clock $corner \
      [mean_clock_arrival $clock $corner] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}
foreach corner $repair_corners {
  set means {}
  dict for {group arrival} [group_arrivals clk_core $corner $groups] {
    dict lappend means [regsub -all {\\?\[\d+\\?\]} $group {}] $arrival
  }
  dict for {group values} $means {
    puts $file [format "clk_core   %-3s %-40s mean %6.1f ps, %6.1f to %6.1f ps over %d gates" $corner $group \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}
close $file
report_clock_skew -digits 1 >> $build/cts_clocks.txt
report_clock_latency -digits 1 > $build/cts_latency.txt
foreach corner $repair_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build/cts_timing_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $build/cts_timing_$corner.txt
}
report_worst_slack -max -digits 1 > $build/cts_slack.txt
report_worst_slack -min -digits 1 >> $build/cts_slack.txt
report_tns -digits 1 >> $build/cts_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/cts_slack.txt
report_design_area >> $build/cts_slack.txt

write_db $build/cts.odb
