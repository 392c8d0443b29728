source flow/lib/kit.tcl
suppress_msg 1212

# one level, side, mode and corner a session
set level $::env(VIEW_LEVEL)
set side $::env(VIEW_SIDE)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(VIEW_OUT)
set tiles {u_tile_n0 u_tile_n1 u_tile_n2 u_tile_n3 u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3}
set clock_ports [dict get {xec_tile {clk_core clk_ring} xec_cluster {clk_core clk_ring clk_scan}} $level]

proc input_file {name} {
  set file $::env($name)
  if {![file readable $file]} {
    error "input $name is missing: $file"
  }
  return $file
}

proc read_spef_checked {args} {
  if {![read_spef {*}$args]} {
    error "[lindex $args end] was not read"
  }
}

# design
# layout: the level's netlist and parasitics, the cluster flat with every tile's own netlist and SPEF.
# view: one instance of the level's view in a wrapper. flat and placed: the cluster with its tiles flat or
# by their views, for the tiles in place.
foreach file [kit_liberty_files $platform $corner {LVT RVT SLVT}] {
  read_liberty $file
}
if {$level eq "xec_cluster" || $side in {flat placed}} {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}
switch $side {
  layout {
    if {$level eq "xec_cluster"} {
      read_verilog [input_file TILE_NETLIST]
    }
    read_verilog [input_file NETLIST]
    link_design $level
  }
  view {
    read_liberty [input_file VIEW_LIB]
    read_verilog [input_file WRAPPER]
    link_design ${level}_wrapper
  }
  flat {
    read_verilog [input_file TILE_NETLIST]
    read_verilog [input_file NETLIST]
    link_design xec_cluster
  }
  placed {
    read_liberty [input_file VIEW_LIB]
    read_verilog [input_file NETLIST]
    link_design xec_cluster
  }
  default {
    error "unknown side $side"
  }
}

# parasitics
# A load that is set after the parasitics is timed wrongly until they are read again, so every change of
# the output loads is followed by this. The top goes first, because a tile's port nets join the top's
# network outside the pin.
proc read_parasitics {} {
  global side level tiles
  if {$side eq "view"} {
    return
  }
  read_spef_checked [input_file SPEF]
  if {$side eq "flat" || ($side eq "layout" && $level eq "xec_cluster")} {
    foreach tile $tiles {
      read_spef_checked -path $tile [input_file TILE_SPEF]
    }
  }
}

proc value {number} {
  if {abs($number) > 1e20} {
    return "-"
  }
  return [format %.2f $number]
}

proc port_names {direction} {
  set names {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq $direction} {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

set output [open $out w]

if {$side in {layout view}} {
  # Each level alone, at the points of its pins' ranges. The clocks come from the mode, the ports take
  # no budget, and every data port counts from its clock's ideal edge at the block's own clock pin, so
  # that an input's setup and hold constraints and an output's arrival are read off the slacks.
  switch $level/$mode {
    xec_tile/func - xec_tile/capture - xec_tile/tables {
      create_clock -name clk_core -period 1176 [get_ports clk_core]
      create_clock -name clk_ring -period 10000 [get_ports clk_ring]
      set_clock_groups -asynchronous -group clk_core -group clk_ring
      set_case_analysis 0 [get_ports scan_en]
    }
    xec_tile/shift {
      create_clock -name clk_scan_ph -period 5000 [get_ports {clk_core clk_ring}]
      set_case_analysis 1 [get_ports scan_en]
    }
    xec_cluster/func - xec_cluster/capture - xec_cluster/tables {
      create_clock -name clk_core -period 1176 [get_ports clk_core]
      create_clock -name clk_ring -period 10000 [get_ports clk_ring]
      create_clock -name clk_scan -period 1250 [get_ports clk_scan]
      set_clock_groups -asynchronous -group clk_core -group clk_ring -group clk_scan
      set_case_analysis 0 [get_ports scan_en]
      # the tables serve func and capture, so test_mode stays free for them
      if {$mode ne "tables"} {
        set_case_analysis [expr {$mode eq "capture"}] [get_ports test_mode]
      }
      if {$side eq "layout"} {
        set_disable_timing -from B1 -to Y [get_cells u_scan_clocks.u_mux_*.u_mux]
      }
    }
    default {
      error "no view serves $level in $mode"
    }
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  # The view's delay arcs take the derates that the next level gives them.
  if {$side eq "view"} {
    set_timing_derate -early -cell_delay $::env(VIEW_ARC_EARLY) [get_cells u_block]
    set_timing_derate -late -cell_delay $::env(VIEW_ARC_LATE) [get_cells u_block]
  }
  if {$level eq "xec_cluster" && $side eq "layout"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  }

  set inputs {}
  foreach name [port_names input] {
    if {$name ni $clock_ports} {
      lappend inputs $name
    }
  }
  set outputs [port_names output]

  # first cells of each input, from the layout
  if {$side eq "layout"} {
    set pins_file [open $::env(VIEW_PINS) w]
    foreach name $inputs {
      set cells {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[get_property $pin direction] eq "input"} {
          lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
      }
      puts $pins_file [join [list $name input [join [lsort -unique $cells] ,]] \t]
    }
    foreach name $outputs {
      set cells {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
      }
      puts $pins_file [join [list $name output [join [lsort -unique $cells] ,]] \t]
    }
    close $pins_file
  }

  set channel [open [input_file VIEW_POINTS]]
  set points {}
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 4} {
      error "unparsed point: $line"
    }
    lappend points $line
  }
  close $channel
  set load_now ""
  foreach line [lsort -real -index 3 $points] {
    lassign $line point data_edge clock_edge load
    set_input_transition $data_edge [get_ports $inputs]
    set_input_transition $clock_edge [get_ports $clock_ports]
    if {$load ne $load_now} {
      set_load $load [get_ports $outputs]
      read_parasitics
      set load_now $load
    }
    foreach clock_object [all_clocks] {
      set clock [get_full_name $clock_object]
      set period [get_property $clock_object period]
      set_input_delay 0 -clock $clock [get_ports $inputs]
      set_output_delay 0 -clock $clock [get_ports $outputs]
      foreach name $inputs {
        set port [get_ports $name]
        # a port held by the mode's case analysis has no path
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
          puts $output [join [list $point $clock $name setup - -] \t]
          puts $output [join [list $point $clock $name hold - -] \t]
          continue
        }
        set row [list $point $clock $name setup]
        foreach edge {rise fall} {
          set slack [get_property $port slack_max_$edge]
          lappend row [expr {abs($slack) > 1e20 ? "-" : [value [expr {$period - $slack}]]}]
        }
        puts $output [join $row \t]
        set row [list $point $clock $name hold]
        foreach edge {rise fall} {
          set slack [get_property $port slack_min_$edge]
          lappend row [expr {abs($slack) > 1e20 ? "-" : [value [expr {-$slack}]]}]
        }
        puts $output [join $row \t]
      }
      foreach name $outputs {
        set port [get_ports $name]
        set row [list $point $clock $name max]
        foreach edge {rise fall} {
          set slack [get_property $port slack_max_$edge]
          lappend row [expr {abs($slack) > 1e20 ? "-" : [value [expr {$period - $slack}]]}]
        }
        puts $output [join $row \t]
        set row [list $point $clock $name min]
        foreach edge {rise fall} {
          lappend row [value [get_property $port slack_min_$edge]]
        }
        puts $output [join $row \t]
        set row [list $point $clock $name slew]
        foreach edge {rise fall} {
          lappend row [value [get_property $port slew_max_$edge]]
        }
        puts $output [join $row \t]
      }
    }
  }
} else {
  # The tiles in place, both sides under the mode's own constraints. Every port budget counts from its
  # clock's ideal edge, since the reference register that sign-off picks differs between a flat session
  # and one with views, so the slack at each tile pin differs only by the view's error there.
  rename source ::original_source
  proc source {args} {
    set result [uplevel 1 [list ::original_source {*}$args]]
    if {[string match */sdc.tcl [lindex $args end]]} {
      proc ::at_mean_arrival {clock} {
        return [list -clock $clock]
      }
    }
    return $result
  }
  set ::clock_tree_built 1
  read_sdc [input_file VIEW_SDC]
  rename source {}
  rename ::original_source source
  # as sign-off does after the constraints
  set_propagated_clock [all_clocks]
  read_parasitics

  # load of a tile output in place, pins and wire, from the top's net
  proc output_load {side port direction} {
    if {$side ne "placed" || $direction ne "output"} {
      return -
    }
    set net [get_nets -of_objects $port]
    sta::redirect_string_begin
    report_net [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text match low dash high]} {
      error "no total capacitance in the report of [get_full_name $net]"
    }
    return [expr {$high ne "" ? $high : $low}]
  }

  foreach tile $tiles {
    foreach port [get_pins $tile/*] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      set pin_name [string range $name [string length $tile/] end]
      if {$side eq "placed"} {
        set at [list $port]
      } else {
        # inputs at the tile's own loads, outputs at its own driver
        set wanted [expr {$direction eq "input" ? "input" : "output"}]
        set at {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
          set pin_path [get_full_name $pin]
          if {[string first $tile/ $pin_path] == 0 && [get_property $pin direction] eq $wanted
              && ![get_property $pin is_hierarchical]} {
            lappend at $pin
          }
        }
      }
      set row [list $tile $pin_name $direction [llength $at]]
      if {![llength $at]} {
        puts $output [join [concat $row [lrepeat 7 -]] \t]
        continue
      }
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall slew_max_rise slew_max_fall} {
        set worst 1e30
        foreach pin $at {
          set number [get_property $pin $property]
          if {[string match slew* $property]} {
            set worst [expr {$worst == 1e30 ? $number : max($worst, $number)}]
          } else {
            set worst [expr {min($worst, $number)}]
          }
        }
        lappend row [value $worst]
      }
      lappend row [output_load $side $port $direction]
      puts $output [join $row \t]
    }
  }
}
close $output
puts "view_timing: $level $side $mode $corner done"
