sta::set_thread_count 4
source flow/lib/kit.tcl

# one mode and one corner a session, because several corners in one session mix their latencies
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(FLAT_OUT)/${mode}_$corner
set tiles {u_tile_n0 u_tile_n1 u_tile_n2 u_tile_n3 u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3}
set skew_limit 100.0
set insertion_limit 595.0
set failures {}
set summary {}

# Runs a script and returns its output, so that the tool's warnings can be checked, and echoes it to the
# log unless told not to. An error is raised again after the output is shown.
proc captured {script {echo 1}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $text
  }
  if {$status} {
    error $result
  }
  return $text
}

# summary lines
proc note {line} {
  lappend ::summary $line
  puts $line
}

proc fail {line} {
  lappend ::failures $line
  note "FAIL $line"
}

# inputs
set inputs [dict create cluster_netlist $::env(CLUSTER_NETLIST) cluster_spef $::env(CLUSTER_SPEF) \
  tile_netlist $::env(TILE_NETLIST) tile_spef $::env(TILE_SPEF)]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  dict set inputs extra_sdc $::env(EXTRA_SDC)
}
dict for {key file} $inputs {
  if {![file readable $file]} {
    error "input $key is missing: $file"
  }
}
note "session $mode $corner"
dict for {key file} $inputs {
  note [format "input %-15s %s" $key $file]
}

# libraries
suppress_msg 1212
set flavours {LVT RVT SLVT}
foreach file [kit_liberty_files $platform $corner $flavours] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# netlists
# Cells without a Liberty view are linked as black boxes. Only the physical cells (fill, decap, taps) may be.
set text [captured {
  read_verilog [dict get $inputs tile_netlist]
  read_verilog [dict get $inputs cluster_netlist]
  link_design xec_cluster
}]
set unknown {}
foreach {match module} [regexp -all -inline -line {module (\S+) not found} $text] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $module]} {
    lappend unknown $module
  }
}
if {[llength $unknown]} {
  error "cells without a model: [lsort -unique $unknown]"
}
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {![llength $instance] || [get_property $instance ref_name] ne "xec_tile"} {
    error "$tile is not an xec_tile instance of the cluster netlist"
  }
}

# parasitics
# The top goes first. A tile's port nets join the network of the top net outside the pin, and reading the
# top after the tiles would replace those networks and drop the tile side.
if {![read_spef [dict get $inputs cluster_spef]]} {
  error "[dict get $inputs cluster_spef] was not read"
}
foreach tile $tiles {
  if {![read_spef -path $tile [dict get $inputs tile_spef]]} {
    error "[dict get $inputs tile_spef] was not read for $tile"
  }
}

# annotation
# Every driver of the tiles and the top must reach its loads through extracted parasitics. A driver that
# is named below is counted against the instance that holds it. An output with no net (the dummy loads of
# clock tree synthesis) has nothing to annotate.
proc spef_nets {path} {
  set channel [open $path]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
report_parasitic_annotation -report_unannotated > $out.annotation.txt
set file [open $out.annotation.txt]
set text [read $file]
close $file
set kind ""
set missing {}
set floating 0
foreach line [split $text \n] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {Found \d+ partially unannotated} $line]} {
    set kind partial
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$kind eq "unannotated" && [llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr floating
      continue
    }
    set owner [lindex [split $name /] 0]
    dict incr missing [expr {$owner in $tiles ? $owner : "top"}],$kind
  }
}
note "parasitics: $floating driver pins without a net left aside"
set tile_nets [spef_nets [dict get $inputs tile_spef]]
foreach owner [concat $tiles top] {
  set nets [expr {$owner eq "top" ? [spef_nets [dict get $inputs cluster_spef]] : $tile_nets}]
  set unannotated [expr {[dict exists $missing $owner,unannotated] ? [dict get $missing $owner,unannotated] : 0}]
  set partial [expr {[dict exists $missing $owner,partial] ? [dict get $missing $owner,partial] : 0}]
  set line [format "parasitics %-9s %6d nets in its SPEF, %d drivers unannotated, %d partially" $owner $nets $unannotated $partial]
  if {$nets == 0 || $unannotated + $partial > 0} {
    fail $line
  } else {
    note "PASS $line"
  }
}

# clock gates in shift
# scan_en holds the SE pin of every clock gate that it reaches at 1 in shift, and OpenSTA then disables the
# gate's rising CLK to GCLK arc, so that no register behind a gate has a clock. The gate is open in shift
# either way, so these pins are held at 0 with the enable left free, which passes both edges, and the enable
# checks, which SE makes void in shift, are disabled. Gates with a tied SE (the phase and sram gates) keep it.
# The case is set before the constraints, so that the port budgets see every register.
if {$mode eq "shift"} {
  set opened 0
  foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
    set enable [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "X"} {
      set_case_analysis 0 $enable
      set_disable_timing -from CLK -to ENA $gate
      incr opened
    }
  }
  note "clock gates: $opened with SE on scan_en taken as open in shift"
}

# constraints
# The clocks are propagated before the port budgets are taken from their mean arrival.
set ::clock_tree_built 1
set sdc_files [list constraints/xec_cluster/$mode.sdc constraints/xec_cluster/flat.sdc]
if {[dict exists $inputs extra_sdc]} {
  lappend sdc_files [dict get $inputs extra_sdc]
}
foreach sdc $sdc_files {
  set text [captured {read_sdc $sdc}]
  set missing_objects [regexp -all -inline -line {^Warning \d+: .*not found.*$} $text]
  if {[llength $missing_objects]} {
    fail "$sdc names [llength $missing_objects] objects that the flat netlist lacks"
    foreach line $missing_objects {
      note "  $line"
    }
  } else {
    note "PASS $sdc applies flat, every object it names exists"
  }
}

# scan data pins with SE at 0
# A scan flop whose SE the mode's case analysis holds at 0 takes D alone, so its SI checks are cut here.
# The kit's Liberty gives SI checks conditioned on SE beside an unconditioned default, and OpenSTA times the
# default whatever SE holds. Each pin is cut only after its own SE pin is read at 0, so a mode that leaves
# scan_en free cuts nothing.
set scan_data_cut {}
set scan_data_timed 0
foreach pin [get_pins -hierarchical */SI] {
  set enable [get_pins -quiet [get_full_name [$pin instance]]/SE]
  if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"} {
    lappend scan_data_cut $pin
  } else {
    incr scan_data_timed
  }
}
if {[llength $scan_data_cut]} {
  set_false_path -to $scan_data_cut
}
note "scan data pins: [llength $scan_data_cut] SI pins with SE at 0 cut, $scan_data_timed timed"
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out.sdc

# setup checks
captured {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $out.check_setup.txt
}
set file [open $out.check_setup.txt]
set text [read $file]
close $file
set counts [regexp -all -inline -line {There (?:is|are) (\d+) ([^.]+)\.} $text]
if {![llength $counts]} {
  note "check_setup: no unconstrained endpoint, unclocked register, multiple clock or loop"
}
foreach {match count what} $counts {
  note "check_setup: $count $what"
}

# timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out.hold.txt
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set line [format "%-5s worst %8.1f ps  tns %10.1f ps" $check $worst $total]
  if {$worst < 0} {
    fail $line
  } else {
    note "PASS $line"
  }
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set line [format "%-13s" $clock]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [expr {$worst eq "" ? "  $check      none" : [format "  %s %8.1f ps" $check $worst]}]
  }
  note "endpoints on $line"
}
# violating endpoints by register group
foreach {check side} {setup max hold min} {
  set groups {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set owner [lindex [split $name /] 0]
    if {$owner ni $tiles} {
      set owner top
    } else {
      set name [string range $name [string length $owner/] end]
    }
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\$_[A-Z0-9_]+_/} $name {/} name
    dict lappend groups [list $owner $name] [get_property $end slack]
  }
  set rows {}
  dict for {key slacks} $groups {
    lappend rows [list [llength $slacks] [tcl::mathfunc::min {*}$slacks] {*}$key]
  }
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 9] {
    note [format "%s violations: %5d endpoints, worst %7.1f ps, %-9s %s" $check {*}$row]
  }
}

foreach {check side} {setup max hold min} {
  note "worst $check paths:"
  set text [captured {report_checks -path_delay $side -format end -group_path_count 3 -digits 1} 0]
  foreach line [split [string trim $text] \n] {
    if {![string match Warning* $line]} {
      note $line
    }
  }
}

# written constraints
# The SDC as OpenSTA holds it gives the generated clocks' masters and every slew limit.
set file [open $out.sdc]
set written [read $file]
close $file
set master_port {}
foreach {match clock port} [regexp -all -inline -line \
    {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\]} $written] {
  dict set master_port $clock $port
}

# clock arrival at every register clock pin
# Arrivals are read per pin, because report_clock_skew reads wrongly on these trees. Spread and insertion
# are held to their limits for the core clock, and in shift for each phase, which reaches its column's
# tiles on both tile clock pins. The generated clocks go first: a pin that one of them reaches is not
# counted again under its master. Arrivals count from the port of the clock or of its master.
set checked_clocks [expr {$mode eq "shift" ? {clk_scan_ph0 clk_scan_ph1 clk_scan_ph2 clk_scan_ph3} : {clk_core}}]
set generated {}
set masters {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated [get_name $clock]
  } else {
    lappend masters [get_name $clock]
  }
}
set all_pins [all_registers -clock_pins]
set clocked {}
set file [open $out.arrivals.txt w]
foreach clock [concat [lsort $generated] [lsort $masters]] {
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set arrivals {}
  set memories {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set pin_arrival [get_property $pin arrival_max_rise]
    if {$pin_arrival eq "" || abs($pin_arrival) > 1e6} continue
    set name [get_full_name $pin]
    if {$clock in $masters && [dict exists $clocked $name]} continue
    dict lappend clocked $name $clock
    if {[get_property [$pin instance] is_memory]} {
      lappend memories [list $name [expr {$pin_arrival - $edge}]]
    } else {
      lappend arrivals [list $name [expr {$pin_arrival - $edge}]]
    }
  }
  foreach entry [lsort -real -index 1 $memories] {
    note [format "clock %-13s sram clock pin %s %6.1f ps, outside the spread" $clock {*}$entry]
  }
  if {![llength $arrivals]} {
    note "clock $clock reaches no register of its own"
    continue
  }
  set arrivals [lsort -real -index 1 $arrivals]
  foreach entry $arrivals {
    puts $file [format "%-14s %8.1f %s" $clock [lindex $entry 1] [lindex $entry 0]]
  }
  lassign [lindex $arrivals 0] early_pin early
  lassign [lindex $arrivals end] late_pin late
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set spread [expr {$late - $early}]
  note [format "clock %-13s %5d registers  earliest %6.1f ps (%s)  latest %6.1f ps (%s)" \
    $clock [llength $arrivals] $early $early_pin $late $late_pin]

  # arrivals per instance
  set groups {}
  foreach entry $arrivals {
    set owner [lindex [split [lindex $entry 0] /] 0]
    dict lappend groups [expr {$owner in $tiles ? $owner : "top"}] [lindex $entry 1]
  }
  foreach owner [concat top $tiles] {
    if {![dict exists $groups $owner]} continue
    set values [dict get $groups $owner]
    note [format "  %-9s %5d registers  %6.1f to %6.1f ps  mean %6.1f ps" $owner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }

  set line [format "clock %-13s spread %6.1f ps (limit %.0f)" $clock $spread $skew_limit]
  if {$clock ni $checked_clocks} {
    note "$line, not a target in $mode"
  } elseif {$spread > $skew_limit} {
    fail $line
  } else {
    note "PASS $line"
  }
  set port [expr {[dict exists $master_port $clock] ? [dict get $master_port $clock] : $clock}]
  set line [format "clock %-13s mean insertion %6.1f ps from port %s (limit %.0f)" $clock $mean $port \
    $insertion_limit]
  if {$clock ne "clk_core"} {
    note "$line, not a target for this clock"
  } elseif {$mean > $insertion_limit} {
    fail $line
  } else {
    note "PASS $line"
  }
}
close $file
# The srams are stopped in shift, so a memory without a clock is listed but not counted.
set unclocked 0
set multiple 0
foreach pin $all_pins {
  set name [get_full_name $pin]
  if {![dict exists $clocked $name]} {
    if {[get_property [$pin instance] is_memory]} {
      note "sram clock pin $name has no clock in $mode"
    } else {
      incr unclocked
    }
  } elseif {[llength [dict get $clocked $name]] > 1} {
    incr multiple
  }
}
set line "register clock pins: [llength $all_pins], $unclocked registers without a clock arrival, $multiple with more than one clock"
if {$unclocked + $multiple > 0} {
  fail $line
} else {
  note "PASS $line"
}
foreach clock $checked_clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "clock $clock is not defined in $mode"
  }
}

# slew on clock paths
set limits {}
foreach line [split $written \n] {
  if {[regexp {^set_max_transition\s(.*?)([0-9.]+)\s+(\[.*\])$} $line -> options limit objects]
      && [string match *-clock_path* $options]} {
    foreach clock [lmap object [subst $objects] {get_name $object}] {
      if {![dict exists $limits $clock] || $limit < [dict get $limits $clock]} {
        dict set limits $clock $limit
      }
    }
  }
}
if {![dict size $limits]} {
  note "clock path slew: the constraints set no set_max_transition -clock_path, so no clock tree slew is checked"
} else {
  set over {}
  set count 0
  set worst ""
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {![sta::is_clock $pin]} continue
      incr count
      set slew [get_property $pin slew_max]
      foreach clock [lmap object [get_property $pin clocks] {get_name $object}] {
        if {![dict exists $limits $clock]} continue
        set margin [expr {[dict get $limits $clock] - $slew}]
        if {$worst eq "" || $margin < [lindex $worst 0]} {
          set worst [list $margin [get_full_name $pin] $slew $clock]
        }
        if {$margin < 0} {
          lappend over [format "%8.1f ps over %s (%s)" [expr {-$margin}] [get_full_name $pin] $clock]
        }
      }
    }
  }
  set file [open $out.clock_slew.txt w]
  puts $file [join [lsort -real -decreasing -index 0 $over] \n]
  close $file
  set line [format "clock path slew: %d clock tree pins read, %d over the limit" $count [llength $over]]
  if {$worst ne ""} {
    append line [format ", least margin %.1f ps at %s (%.1f ps, %s)" {*}$worst]
  }
  if {[llength $over]} {
    fail $line
  } else {
    note "PASS $line"
  }
}

# result
if {[llength $failures]} {
  note "FAIL session $mode $corner: [llength $failures] failures"
} else {
  note "PASS session $mode $corner"
}
set file [open $out.txt w]
puts $file [join $summary \n]
close $file
exit [expr {[llength $failures] > 0}]
