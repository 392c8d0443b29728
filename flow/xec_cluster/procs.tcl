# Rounds a length (um) to the nearest multiple of a step.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Places pins evenly between two y positions (um) on the west or east die edge, on the layer's tracks.
proc place_side_pins {pins side y_low y_high layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {4 * $width}]
  set x [expr {$side eq "east" ? double([$die xMax]) / $dbu - $length / 2 : double([$die xMin]) / $dbu + $length / 2}]
  set pitch [expr {($y_high - $y_low) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set y [expr {($y_low + ($index + 0.5) * $pitch) * $dbu}]
    set y [expr {$origin + round(($y - $origin) / double($step)) * $step}]
    place_pin -pin_name $pin -layer $layer_name -location [list $x [expr {double($y) / $dbu}]] \
      -pin_size [list $length $width] -force_to_die_boundary
    incr index
  }
}

# Makes a placement region from a box (um) and puts the instances in its group.
proc make_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x_low y_low x_high y_high
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 40 [format "region %s: %d instances in %.2f x %.2f um" $name [llength $insts] \
    [expr {double($x_high - $x_low) / $dbu}] [expr {double($y_high - $y_low) / $dbu}]]
}

# Fixes a cell on the row and site nearest to a point (um), in the row's orientation.
proc fix_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 41 "no row under [$inst getName] at ($x, $y)"
  }
  lassign [$best getOrigin] row_x row_y
  set site_width [[$best getSite] getWidth]
  set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

# Instances whose names start with one of the prefixes.
proc insts_under {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The cells that drive the ports, traced back through buffers and inverters to a register, which is
# included.
proc port_drivers {bterms} {
  set found {}
  foreach bterm $bterms {
    set net [$bterm getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      lappend found $driver
      if {[[$driver getMaster] isSequential]} break
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique $found]
}

# Puts the cells on the nets of the ports into a region's group.
proc join_port_cells {region_name patterns} {
  set block [ord::get_db_block]
  set group [[$block findRegion $region_name] getGroups]
  set joined 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
        [lindex $group 0] addInst $inst
        incr joined
      }
    }
  }
  utl::info FLW 43 "$joined port cells joined region $region_name"
}

# The clock multiplexer (u_mux_core_west and so on) that drives a clock pin, through buffers, inverters and
# clock gates.
proc clock_mux {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^u_scan_clocks\.(u_mux_[a-z]+_[a-z0-9]+)\.u_mux$} [$inst getName] -> mux]} {
      return $mux
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[first_input $inst] getNet]
    } else {
      break
    }
  }
  return ""
}

# The reset register of a tile instance, with the buffers and inverters between it and the tile's reset
# pin, register first.
proc tile_reset_cells {tile_inst} {
  set cells {}
  set net [[$tile_inst findITerm rst_core_n] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set net [[first_input $inst] getNet]
  }
  utl::error FLW 42 "the reset pin of [$tile_inst getName] is driven by no register"
}

# The tile instances, n0 to n3 then s0 to s3.
proc tile_insts {} {
  set found {}
  foreach row {n s} {
    for {set column 0} {$column < 4} {incr column} {
      lappend found [[ord::get_db_block] findInst u_tile_$row$column]
    }
  }
  return $found
}

# A buffer at a point (um) on a net, for detailed placement to legalize. Returns the net that it drives.
proc add_buffer {master name point net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point x y
  set inst [new_cell $master $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  [$inst findITerm A] connect $net
  set output [new_net ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# Repeats a clock from a net along a straight line (um): a buffer at the start and one every spacing, so the
# last one drives at most a spacing of wire to the end, where the next branches start. Returns the last net.
proc clock_branch {net from to master spacing name} {
  lassign $from x_from y_from
  lassign $to x_to y_to
  set length [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set point [list [expr {$x_from + $fraction * ($x_to - $x_from)}] [expr {$y_from + $fraction * ($y_to - $y_from)}]]
    set net [add_buffer $master ${name}_$index $point $net]
  }
  return $net
}

# Moves pins from their nets to another net.
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The latest arrival (ps) of a rising clock at the pins, averaged.
proc mean_pin_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins [$iterm getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Adds delay buffers ahead of a net until the mean clock arrival at the pins comes within half a buffer of a
# target (ps), then sizes the first buffer for the remainder. The buffers stand at a point (um) near the
# net's driver. The count is estimated from the step that the buffers added so far gave, so a few rounds
# suffice.
proc delay_to_target {net iterms target master point name {trim_masters {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point x y
  estimate_parasitics -placement
  set arrival [mean_pin_arrival $iterms]
  set step 0.0
  set count 0
  set added 0
  # The buffer next to the net drives its whole load and adds far more than each one ahead of it (80 against
  # 22 ps on the west end's branch), so the step is taken from the second buffer on.
  for {set round 0} {$round < 8} {incr round} {
    set wanted [expr {$step > 0 && $round > 1 ? int(floor(($target - $arrival) / $step + 0.5)) : ($target > $arrival)}]
    if {$wanted <= 0 || $count + $wanted > 80} break
    set added $wanted
    for {set index 0} {$index < $wanted} {incr index} {
      set driver [net_driver $net]
      set inst [new_cell $master ${name}_$count [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      set between [new_net ${name}_${count}_in]
      $driver disconnect
      $driver connect $between
      [$inst findITerm A] connect $between
      [$inst findITerm Y] connect $net
      incr count
    }
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_pin_arrival $iterms]
    set step [expr {($arrival - $previous) / $wanted}]
  }

  # A single buffer that overshoots by more than the shortfall it mended is taken out again.
  if {$added == 1 && $arrival - $target > $target - $previous} {
    set inst [[net_driver $net] getInst]
    set between [[$inst findITerm A] getNet]
    set driver [net_driver $between]
    odb::dbInst_destroy $inst
    $driver disconnect
    odb::dbNet_destroy $between
    $driver connect $net
    incr count -1
    estimate_parasitics -placement
    set arrival [mean_pin_arrival $iterms]
  }

  # The first buffer takes the size that brings the arrival nearest the target.
  set first [[ord::get_db_block] findInst ${name}_0]
  if {$count > 0 && $first ne "NULL" && [llength $trim_masters]} {
    set best [list [expr {abs($arrival - $target)}] [[$first getMaster] getName] $arrival]
    foreach trim $trim_masters {
      $first swapMaster [[ord::get_db] findMaster $trim]
      estimate_parasitics -placement
      set trial [mean_pin_arrival $iterms]
      if {abs($trial - $target) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $target)}] $trim $trial]
      }
    }
    $first swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set arrival [mean_pin_arrival $iterms]
  }
  utl::info FLW 80 [format "%s: %d delay buffers, arrival %.1f ps against %.1f ps" $name $count $arrival $target]
  return $count
}

# The insertion (ps) that a hardened block's Liberty view gives for the rising edge at a clock pin.
proc view_insertion {path pin kind} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  if {$start < 0 || ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
        $block -> value]} {
    utl::error FLW 81 "$path gives no ${kind}_clock_tree_path for $pin"
  }
  return $value
}

# The mean register insertion (ps) of a hardened block's clock pin, written beside its timing model.
proc view_mean_insertion {path pin} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$pin (\[0-9.eE+-\]+)\$" $text -> value]} {
    utl::error FLW 85 "$path gives no mean insertion for $pin"
  }
  return $value
}

# A pin of a clock multiplexer: kind core or ring, place west or columnN.
proc mux_pin {kind place pin} {
  return [[[ord::get_db_block] findInst u_scan_clocks.u_mux_${kind}_$place.u_mux] findITerm $pin]
}

# Moves cells that repair left on a tile to just outside its nearest edge. The legalizer searches for a
# site only near a cell, and a tile's middle lies too far from any row.
proc move_off_tiles {tile_master} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend boxes [$inst getBBox]
    }
  }
  set gap [[$block getTech] getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  utl::info FLW 44 "$moved cells moved off the tiles"
}
