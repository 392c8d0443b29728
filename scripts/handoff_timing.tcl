set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/kit.tcl

# inputs
# Paths count from the hand-off folder, where the constraints find the files that they source.
set step $::env(HANDOFF_STEP)
set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set flavours {LVT RVT SLVT}
set sram fakeram_256x64
set_thread_count 4

proc need {path} {
  if {![file readable $path]} {
    utl::error FLW 120 "hand-off check: $path is missing"
  }
  return $path
}

# The cells that carry no timing: fill, decap and taps.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] ||
    [string match FILLER* [$master getName]]}]
}

read_kit_lefs $platform $flavours

if {$step eq "mode"} {
  # the level's netlist, linked against the kit, the sram and for the cluster the tile's hand-off views
  set mode $::env(HANDOFF_MODE)
  read_lef [need $platform/lef/$sram.lef]
  read_kit_liberty $platform $corner $flavours
  read_liberty [need $platform/lib/NLDM/$sram.lib]
  if {$design eq "xec_cluster"} {
    set tile_views $::env(HANDOFF_TILE_VIEWS)
    read_lef [need $tile_views/xec_tile.lef]
    read_liberty [need $tile_views/xec_tile_$corner.lib]
  }
  read_verilog [need $views/final.v]
  link_design $design

  set unlinked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend unlinked [$inst getName]
    }
  }
  puts "handoff: link [llength [[ord::get_db_block] getInsts]] instances, [llength $unlinked] without a Liberty cell\
    [lrange $unlinked 0 9]"

  # Parasitics come first and the clocks count as built, so that the port budgets take the mean arrival
  # that sign-off takes.
  read_spef [need $views/final.spef]
  report_parasitic_annotation
  set ::clock_tree_built 1
  puts "handoff: sdc $mode begin"
  read_sdc [need $::env(HANDOFF_SDC)]
  puts "handoff: sdc $mode end"
  puts "handoff: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  report_checks -path_delay max -format end
  report_checks -path_delay min -format end
  puts [format "handoff: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

} elseif {$step eq "liberty"} {
  # the level's abstract and Liberty view: the same pins with the same directions
  read_lef [need $views/$design.lef]
  read_liberty [need $views/${design}_$corner.lib]
  set master [[ord::get_db] findMaster $design]
  set cell [sta::find_liberty_cell $design]
  if {$master eq "NULL" || $cell eq "NULL"} {
    utl::error FLW 121 "hand-off check: no $design in the LEF or the Liberty"
  }
  set directions {}
  foreach pin [get_lib_pins [get_full_name [get_lib_cells */$design]]/*] {
    dict set directions [get_property $pin name] [get_property $pin direction]
  }
  set liberty_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [dict get $directions [$port name]]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set liberty_pins [[$members next] name] $direction
      }
      $members finish
    } else {
      dict set liberty_pins [$port name] $direction
    }
  }
  $ports finish

  # write_timing_model gives the supply pins as inputs, so they are held to their names alone
  set differences {}
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      if {![dict exists $liberty_pins $name]} {
        lappend differences "$name is in the LEF alone"
      }
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    dict set lef_pins $name $direction
    if {![dict exists $liberty_pins $name]} {
      lappend differences "$name is in the LEF alone"
    } elseif {[dict get $liberty_pins $name] ne $direction} {
      lappend differences "$name is $direction in the LEF, [dict get $liberty_pins $name] in the Liberty"
    }
  }
  foreach name [dict keys $liberty_pins] {
    if {![dict exists $lef_pins $name] && $name ni $supplies} {
      lappend differences "$name is in the Liberty alone"
    }
  }
  puts "handoff: pins [dict size $lef_pins] signal and [llength $supplies] supply pins in the LEF,\
    [dict size $liberty_pins] in the Liberty, [llength $differences] differences"
  foreach difference [lrange $differences 0 19] {
    puts "handoff: pin $difference"
  }

  # one instance of the view, every port to a port of its own, timed from its clock pins
  set buses {}
  foreach name [dict keys $lef_pins] {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    set width [expr {$bit eq "" ? 0 : $bit + 1}]
    if {![dict exists $buses $base] || [dict get $buses $base width] < $width} {
      dict set buses $base [dict create width $width direction [dict get $lef_pins $name]]
    }
  }
  set wrapper [file normalize handoff_wrapper_$design.v]
  set file [open $wrapper w]
  puts $file "module handoff_wrapper ([join [dict keys $buses] {, }]);"
  dict for {base bus} $buses {
    set range [expr {[dict get $bus width] ? "\[[expr {[dict get $bus width] - 1}]:0\] " : ""}]
    puts $file "  [dict get $bus direction] $range$base;"
  }
  puts $file "  $design u_view ([join [lmap base [dict keys $buses] {string cat ".$base" "($base)"}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design handoff_wrapper
  file delete $wrapper

  set clocks {}
  foreach name {clk_core clk_ring clk_scan} {
    if {[dict exists $buses $name]} {
      create_clock -name $name -period 1176 [get_ports $name]
      lappend clocks $name
    }
  }
  set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports $clocks]]
  set_output_delay 0 -clock clk_core [all_outputs]
  report_checks -path_delay max -format end
  report_checks -path_delay min -format end
  set paths [llength [find_timing_paths -path_delay min_max -group_path_count 100]]
  puts "handoff: wrapper [llength [get_cells *]] instance of $design, clocks $clocks, $paths timing paths"
}
