source flow/xec_cluster/setup.tcl

# The stage runs in several sessions: extraction, hold passes, repair in func, and the route. The repair
# session starts the others as child sessions of this script, chosen by ECO_STEP.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set hold_corner FF
set setup_corner SS
# Endpoints under hold_target are repaired to it. It is the flow's own hold margin, because extraction is
# the first view of the top's clock tree that comes near sign-off's, and the repair at global route leaves
# some inputs a few ps short of it there. A higher ECO_HOLD_TARGET serves only to exercise the stage.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : $hold_margin}]
# Hold cells are the kit's delay cells, as in the tile, where the flow's own repair takes buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_cell_names {}
foreach cell $hold_cells {
  foreach tag {L R} {
    lappend hold_cell_names [string map [list * $tag] $cell]
  }
}

proc run_step {step log args} {
  if {[catch {exec env ECO_STEP=$step {*}$args openroad -no_splash -exit [info script] >& $log}]} {
    return 0
  }
  return 1
}

# extraction
# Extraction rewrites every wire of the database that it reads and drops the router's patches, so it runs
# in a session that writes nothing but the SPEF.
if {$step eq "extract"} {
  read_kit_liberty $platform $corner $flavours
  read_liberty $platform/lib/NLDM/$sram.lib
  read_liberty $tile_views/${tile}_$corner.lib
  read_db $build/routed.odb
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/eco_routed.spef
  exit
}

# detailed route of the rewired nets
# Every net keeps its guides, and the router is stepped by hand. Its first pass routes only the nets
# without wires, and the later passes rip up only around markers, so that the kept wires move only where
# a marker lies. The default schedule repeats the first pass three times over the whole die, which is most
# of the run on a routed tile and cannot clear the markers that a reloaded route shows on kept wires.
if {$step eq "route"} {
  read_db $build/eco_placed.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  foreach fixed_cost {16 16 16 16 16 16 16 24 24 24 24 24 32 32} offset {0 -1 -2 -3 -4 -5 -6 0 -1 -2 -3 -4 -5 -6} {
    if {[detailed_route_num_drvs] == 0} break
    drt::step_dr 7 $offset 8 [expr {$fixed_cost > 16 ? 16 : 8}] 32 $fixed_cost 0.95 0 0
  }
  drt::step_end
  if {![design_is_routed]} {
    utl::error FLW 80 "the cluster has unrouted nets after the ECO"
  }
  set markers 0
  set report [open $build/eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
  if {$markers} {
    utl::error FLW 81 "$markers router markers after the ECO, see $build/eco_drc.rpt"
  }
  write_db $build/eco.odb
  exit
}

# timing sessions
# One SDC a session, because OpenSTA keeps the port budgets' reference pins across modes. The repair
# session reads the flow's functional SDC with scan_en and test_mode free, and child sessions look at hold
# in shift and capture as sign-off holds the test pins, on the fast corner alone. Every phase clocks
# registers of the top, so the port budgets of every column have a reference register in shift too.
set hold_views {{shift held} {capture held}}
if {$step eq "hold"} {
  set mode $::env(ECO_MODE)
  if {$::env(ECO_SCAN_EN) eq "held"} {
    unset test_pins_free
  }
  set scenes [list $hold_corner]
  set setup_corner $hold_corner
} else {
  set mode func
  set scenes $repair_corners
  if {![file exists $build/route_drc.rpt]} {
    utl::error FLW 82 "$build/route_drc.rpt is missing"
  }
  if {![run_step extract $build/eco_extract.log]} {
    utl::error FLW 83 "extraction failed, see $build/eco_extract.log"
  }
  set file [open $build/eco_hold_edits.txt w]
  close $file
  foreach view $hold_views {
    lassign $view view_mode scan_en
    set log $build/eco_hold_${view_mode}_$scan_en.log
    if {![run_step hold $log ECO_MODE=$view_mode ECO_SCAN_EN=$scan_en]} {
      utl::error FLW 84 "the hold pass in $view_mode with scan_en $scan_en failed, see $log"
    }
  }
}
read_kit_corners $platform $scenes $flavours
foreach scene $scenes {
  read_liberty -corner $scene $platform/lib/NLDM/$sram.lib
  read_liberty -corner $scene $tile_views/${tile}_$scene.lib
}
read_db $build/routed.odb
set block [ord::get_db_block]
# The SPEF comes before the SDC, as in sign-off, because at_mean_arrival picks its reference register from
# the arrivals at the moment the SDC is read.
foreach scene $scenes {
  read_spef -corner $scene $build/eco_routed.spef
}
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $flow_sdc : "constraints/xec_cluster/$mode.sdc"}]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

proc worst_slack {side scene {pin {}}} {
  set options [list -path_delay $side -scenes $scene -sort_by_slack]
  if {$pin ne ""} {
    lappend options -to $pin
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

proc report_state {label} {
  utl::info FLW 85 [format "%s %s: %d slew, %d capacitance violations, setup %.1f ps at %s, hold %.1f ps at %s" \
    $::mode $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [worst_slack max $::setup_corner] $::setup_corner [worst_slack min $::hold_corner] $::hold_corner]
}

# hold misses
# Only endpoints that miss hold are repaired, each with delay cells ahead of its own pin, so that no other
# endpoint of the net changes. The shortest cell that reaches the margin is kept, and a second cell goes in
# series when the longest is not enough.
proc insert_hold_cell {pin master} {
  insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
  return [get_cells -of_objects $driver]
}

proc repair_hold_misses {} {
  set edits {}
  set target $::hold_target
  set paths [find_timing_paths -path_delay min -scenes $::hold_corner -slack_max $target -group_path_count 10000 \
    -endpoint_path_count 1]
  set pins [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  unset_dont_use [get_lib_cells [lmap cell $::hold_cell_names {string cat */ $cell}]]
  foreach pin $pins {
    if {![llength [get_pins -quiet $pin]]} {
      utl::error FLW 86 "hold misses at port $pin, which the stage does not repair"
    }
    set before [worst_slack min $::hold_corner $pin]
    set slack $before
    for {set cells 0} {$slack < $target && $cells < 3} {incr cells} {
      set inst [insert_hold_cell $pin [lindex $::hold_cell_names 0]]
      foreach master $::hold_cell_names {
        replace_cell $inst $master
        set slack [worst_slack min $::hold_corner $pin]
        if {$slack >= $target} break
      }
      lappend edits [list $pin $master]
    }
    set setup [worst_slack max $::setup_corner $pin]
    utl::info FLW 87 [format "%s: hold %.1f to %.1f ps at %s with %d cells, setup %.1f ps at %s" $pin $before \
      $slack $::hold_corner $cells $setup $::setup_corner]
    if {$slack < $target || $setup < 0} {
      utl::error FLW 88 "$pin is not repaired"
    }
  }
  set_dont_use $::dont_use
  return $edits
}

proc replay_hold_edits {} {
  set file [open $::build/eco_hold_edits.txt]
  set edits [split [string trim [read $file]] \n]
  close $file
  unset_dont_use [get_lib_cells [lmap cell $::hold_cell_names {string cat */ $cell}]]
  foreach edit $edits {
    lassign $edit pin master
    insert_hold_cell $pin $master
  }
  set_dont_use $::dont_use
  return $edits
}

report_state before

# hold in the child sessions
# Each child makes the cells of the sessions before it again, adds its own for the endpoints that still
# miss, and appends them to the list of edits, which the repair session makes again on its own copy.
if {$step eq "hold"} {
  replay_hold_edits
  set edits [repair_hold_misses]
  report_state after
  set file [open $build/eco_hold_edits.txt a]
  foreach edit $edits {
    puts $file $edit
  }
  close $file
  exit
}

# snapshot
# A net is known by its pins with their cells' masters and places, so that any net whose pins were added,
# removed, resized or moved is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair
# Hold cells for the child sessions come first, and each must leave setup met in func.
global_route -start_incremental
set view_edits [replay_hold_edits]
foreach edit $view_edits {
  set pin [lindex $edit 0]
  if {[worst_slack max $setup_corner $pin] < 0} {
    utl::error FLW 98 "the hold cells at $pin break setup at $setup_corner"
  }
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  repair_design -slew_margin 0 -cap_margin 0
}
if {[worst_slack max $setup_corner] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
}
set func_edits [repair_hold_misses]
report_state after

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $name
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}

# nothing to repair
if {![llength $added] && ![llength $resized]} {
  # file copy keeps the source's date, which would leave eco.odb older than its stamp and the stage run again
  file copy -force $build/routed.odb $build/eco.odb
  file copy -force $build/route_drc.rpt $build/eco_drc.rpt
  file mtime $build/eco.odb [clock seconds]
  file mtime $build/eco_drc.rpt [clock seconds]
  utl::info FLW 89 "nothing to repair: eco.odb is routed.odb unchanged, and the router did not run"
  exit
}
utl::info FLW 90 [format "%d cells added, %d resized, %d hold cells from the child sessions, %d for func" \
  [llength $added] [llength $resized] [llength $view_edits] [llength $func_edits]]

# fill out
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
}
remove_fillers

# legalize the new and resized cells only
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ni $added && $name ni $resized} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
move_off_tiles $tile
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# fill back
# Fill goes back exactly where the router saw it, except where a new or resized cell now stands. What the
# new cells leave of the old fill's place takes plain filler of the same flavour, because a decap cell's M1
# could short a kept wire. The cluster leaves the macros' halos empty, so no other gap is filled.
set taken {}
foreach name [concat $added $resized] {
  set box [[$block findInst $name] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set holes {}
foreach cell $fill {
  lassign $cell name master_name orient x y
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    dict lappend holes $y [list $x $right $orient [regsub {^.*_ASAP7_75t_} $master_name {}]]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set gap_fill 0
set fill_index 0
dict for {y spans} $holes {
  set row_taken [lsort -integer -index 0 [dict get $taken $y]]
  foreach hole $spans {
    lassign $hole x right orient flavour
    while {$x < $right} {
      set blocked 0
      foreach span $row_taken {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set x [lindex $span 1]
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      set end $right
      foreach span $row_taken {
        if {[lindex $span 0] > $x && [lindex $span 0] < $end} {
          set end [lindex $span 0]
        }
      }
      set master [[ord::get_db] findMaster FILLER_ASAP7_75t_$flavour]
      if {[$master getWidth] > $end - $x} {
        set master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
      }
      if {[$master getWidth] > $end - $x} {
        set x $end
        continue
      }
      while {[$block findInst eco_fill_$fill_index] ne "NULL"} {
        incr fill_index
      }
      set inst [odb::dbInst_create $block $master eco_fill_$fill_index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr gap_fill
      incr x [$master getWidth]
    }
  }
}
global_connect
check_placement
check_supplies
utl::info FLW 91 "$restored of [llength $fill] fill cells put back, $gap_fill gap fillers"

# rewire
set rewired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  lappend rewired $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
set unguided {}
foreach name $rewired {
  set net [$block findNet $name]
  if {[llength [net_pins $net]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  utl::error FLW 92 "[llength $unguided] rewired nets have no route guides, for example [lrange $unguided 0 9]"
}
utl::info FLW 93 "[llength $rewired] nets rewired: [lrange $rewired 0 19]"

# route
# A pin that loses its access points next to a new cell stops the router with DRT-1231, also on a net
# that kept its wires. That net loses its wires too, and the router runs again.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  write_db $build/eco_placed.odb
  set log $build/eco_route_$attempt.log
  if {[run_step route $log]} break
  set file [open $log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $attempt == 3} {
    utl::error FLW 94 "the detailed route failed, see $log"
  }
  foreach {match pin} $pins {
    set pin [string map {\\ {}} $pin]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 95 "DRT-1231 names $pin, which is on no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 96 "DRT-1231 at $pin: net [$net getName] is routed again"
  }
}
file delete $build/eco_placed.odb
utl::info FLW 97 "routed in $attempt attempts, see $log"
