source flow/xec_cluster/setup.tcl

# one corner
# The tree is built and balanced with the slow corner alone, since a session with several corners reads
# clock arrivals that lie between them. Timing repair follows in a session of its own.
read_kit_liberty $platform $corner $flavours
read_liberty $platform/lib/NLDM/$sram.lib
read_liberty $tile_views/${tile}_$corner.lib
read_db $build/scan.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# clock wires
# The platform estimates clock wires at 51 ohm/um. The trunks lie on M5 and M6, and M5 has 19 ohm/um, so the
# buffers are spaced for M5.
set_wire_rc -clock -layer $clock_wire_layer

# tree nodes
# The corner pins reach the spine at the west end, between the two srams of the east column. From there a
# trunk runs along the spine axis to its centre, which lies midway between the column pair centres, and
# those midway between their two column taps, so every tap is reached over the same length and the same
# number of buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux_prefix u_scan_clocks.u_mux
for {set column 0} {$column < 4} {incr column} {
  set tap_point($column) [lindex [inst_centre [$block findInst ${mux_prefix}_core_column$column.u_mux]] 0]
  set tap_point($column) [expr {double($tap_point($column)) / $dbu}]
}
set axis [expr {double([lindex [inst_centre [$block findInst ${mux_prefix}_core_column0.u_mux]] 1]) / $dbu}]
set west_mux_x [expr {double([lindex [inst_centre [$block findInst ${mux_prefix}_core_west.u_mux]] 0]) / $dbu}]
set sram_box [[$block findInst u_memx.u_bank3.u_ram] getBBox]
set entry_x [expr {([$sram_box xMin] + [$sram_box xMax]) / 2.0 / $dbu}]
set below_srams [expr {double([$sram_box yMin]) / $dbu - 4.0}]
set spine_centre [expr {($tap_point(0) + $tap_point(1) + $tap_point(2) + $tap_point(3)) / 4}]
set pair_centre(west) [expr {($tap_point(0) + $tap_point(1)) / 2}]
set pair_centre(east) [expr {($tap_point(2) + $tap_point(3)) / 2}]
utl::info FLW 82 [format "taps at %.2f %.2f %.2f %.2f um, pairs at %.2f %.2f um, centre %.2f um, spine axis %.2f um" \
  $tap_point(0) $tap_point(1) $tap_point(2) $tap_point(3) $pair_centre(west) $pair_centre(east) $spine_centre $axis]

# core and ring trunks
# Both follow the same route, the ring trunk a few rows below the core trunk, as its multiplexers are.
# The west end's roots take one buffered branch back from the spine stage nearest the west pair's centre,
# so that most of their delay is the trunk's wires and buffers, as the tiles' is, and the two stay close at
# every corner. Delay cells make up the rest once the registers' tree is built. A branch of delay cells
# alone from the corner pin matched the taps at SS and reached them 120 ps early at FF. Taken from the
# column 0 tap, the branch left the west end's registers 49 ps late at SS, since their own tree is deeper
# than the tile's.
set trunk_rows {core 0 ring -3}
foreach kind {core ring} {
  set y [expr {$axis + [dict get $trunk_rows $kind] * $row_height}]
  set port_net [[$block findBTerm clk_$kind] getNet]
  foreach iterm [net_loads $port_net] {
    $iterm disconnect
  }
  set pin_box [[lindex [[$block findBTerm clk_$kind] getBPins] 0] getBBox]
  set pin_x [expr {double([$pin_box xMin]) / $dbu}]
  set buffer $trunk_buffer($kind)
  set net [add_buffer $buffer clock_${kind}_root [list $pin_x 1.5] $port_net]
  set entry($kind) $net
  set net [clock_branch $net [list $entry_x $y] [list $spine_centre $y] $buffer $trunk_spacing clock_${kind}_spine]
  foreach side {west east} {
    set pair_net [clock_branch $net [list $spine_centre $y] [list $pair_centre($side) $y] $buffer $trunk_spacing \
      clock_${kind}_$side]
    set columns [dict get {west {0 1} east {2 3}} $side]
    foreach column $columns {
      set tap_net [clock_branch $pair_net [list $pair_centre($side) $y] [list $tap_point($column) $y] $buffer \
        $trunk_spacing clock_${kind}_column$column]
      [mux_pin $kind column$column A1] connect $tap_net
      set column_net($kind,$column) $tap_net
    }
  }
  set return_source ""
  foreach inst [$block getInsts] {
    if {![regexp "^clock_${kind}_spine_\\d+\$" [$inst getName]]} continue
    set x [expr {double([lindex [inst_centre $inst] 0]) / $dbu}]
    if {$return_source eq "" || abs($x - $pair_centre(west)) < $return_distance} {
      set return_source [[$inst findITerm Y] getNet]
      set return_x $x
      set return_distance [expr {abs($x - $pair_centre(west))}]
    }
  }
  set west_net($kind) [clock_branch $return_source [list $return_x $y] [list $west_mux_x $y] $buffer \
    [expr {2 * $trunk_spacing}] clock_${kind}_return]
  [mux_pin $kind west A1] connect $west_net($kind)
}

# phase trunks
# Each phase runs from its gate at the west end to the two multiplexers of its column tap. Phase 0 also
# feeds the west end's roots, on a branch of its own from the trunk's start, as the core clock's return
# branch leaves its trunk early. Taken back from column 0's tap, it left the west end 80 ps behind column
# 0's tiles in shift.
for {set phase 0} {$phase < 4} {incr phase} {
  set y [expr {$axis + (3 + 2 * $phase) * $row_height}]
  set gate [$block findInst u_scan_clocks.u_gate_phase$phase.u_icg]
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $gate_net]
  foreach iterm $loads {
    $iterm disconnect
  }
  lassign [inst_centre $gate] gate_x gate_y
  set buffer $trunk_buffer(phase)
  set net [add_buffer $buffer clock_phase${phase}_rise [list [expr {double($gate_x) / $dbu}] $below_srams] $gate_net]
  set phase_entry($phase) $net
  set net [clock_branch $net [list $entry_x $y] [list $tap_point($phase) $y] $buffer $trunk_spacing \
    clock_phase${phase}_spine]
  foreach kind {core ring} {
    [mux_pin $kind column$phase B1] connect $net
  }
  set phase_tap_net($phase) $net
  if {$phase == 0} {
    set west_phase_net [clock_branch $phase_entry(0) [list $entry_x $y] [list $west_mux_x $y] $buffer $trunk_spacing \
      clock_phase0_west]
    [mux_pin core west B1] connect $west_phase_net
    # The ring branch's own trunk is slower than the core's, so in func it needs less delay after its
    # multiplexer, and in shift it takes phase 0 through a buffer of its own that is delayed apart.
    lassign [inst_centre [$block findInst u_scan_clocks.u_mux_ring_west.u_mux]] x y
    set ring_phase_net [add_buffer $buffer clock_phase0_ring_west \
      [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2 * $row_height}]] $west_phase_net]
    [mux_pin ring west B1] connect $ring_phase_net
  }
}

# tap buffers
# Synthesis left a buffer behind each column multiplexer for the two tile clock pins. It is sized as the
# trunk's last stage.
for {set column 0} {$column < 4} {incr column} {
  foreach kind {core ring} {
    set mux_output [[[$block findInst ${mux_prefix}_${kind}_column$column.u_mux] findITerm Y] getNet]
    foreach iterm [net_loads $mux_output] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $trunk_buffer($kind)]
      }
    }
  }
}

# register branches
# The top's registers leave their multiplexer on a branch of their own, which gets its tree and is then
# delayed to the registers inside one column's tiles: their clock pins' arrival and the mean insertion that
# the tile's views give. The west end takes column 0's, whose phase it shares in shift. Every column tap
# also has a branch for the reset registers of its two tiles, which stand at the tiles' reset pins.
set branches {
  core_west  {core west    u_scan_clocks.u_mux_core_west    0}
  ring_west  {ring west    u_scan_clocks.u_mux_ring_west    0}
  spine      {core column1 u_scan_clocks.u_mux_core_column1 1}
  east       {core column3 u_scan_clocks.u_mux_core_column3 3}
  reset0     {core column0 u_scan_clocks.u_mux_core_column0 0}
  reset1     {core column1 u_scan_clocks.u_mux_core_column1 1}
  reset2     {core column2 u_scan_clocks.u_mux_core_column2 2}
  reset3     {core column3 u_scan_clocks.u_mux_core_column3 3}
}
set tile_reset_registers {}
foreach tile_inst [tile_insts] {
  lappend tile_reset_registers [lindex [tile_reset_cells $tile_inst] 0]
}
set branch_nets {}
dict for {branch setting} $branches {
  lassign $setting kind place mux column
  set branch_column($branch) $column
  set reset_branch [string match reset* $branch]
  set mux_output [[[$block findInst $mux.u_mux] findITerm Y] getNet]
  set registers {}
  set pending [list $mux_output]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match u_scan_clocks.* [$inst getName]]} {
        lappend pending [[net_driver_of_inst $inst] getNet]
      } elseif {$reset_branch == ($inst in $tile_reset_registers)} {
        lappend registers $iterm
      }
    }
  }
  if {![llength $registers]} {
    utl::error FLW 84 "branch $branch has no registers behind $mux"
  }
  lassign [inst_centre [$block findInst $mux.u_mux]] x y
  set root_point [list [expr {double($x) / $dbu + 6.0}] [expr {double($y) / $dbu - 6 * $row_height}]]
  if {$place eq "west"} {
    set root_point [list $entry_x [expr {$below_srams - 2.0}]]
  }
  if {$reset_branch} {
    set points [lmap iterm $registers {inst_centre [$iterm getInst]}]
    set x_sum [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set root_point [list [expr {double($x_sum) / [llength $points] / $dbu}] [expr {double($y) / $dbu + 4 * $row_height}]]
  }
  set branch_root($branch) $root_point

  # At a column tap the branch starts behind the tap buffer, so that every tap multiplexer drives one
  # buffer alone. Driving a second root from the multiplexer put column 3's tiles 100 ps behind column 2's.
  set source_net $mux_output
  foreach iterm [net_loads $mux_output] {
    if {[[[$iterm getInst] getMaster] getName] eq $trunk_buffer($kind)} {
      set source_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net [add_buffer $register_root_buffer clock_${branch}_root $root_point $source_net]
  move_pins $registers $net
  set branch_registers($branch) $registers
  lappend branch_nets [$net getName]
  utl::info FLW 83 "branch $branch: [llength $registers] clock pins"
}

# legal places for the trunks
detailed_placement

# register trees
lappend branch_nets [[[$block findBTerm clk_scan] getNet] getName]

# Nets behind a clock gate get a tree only when they are listed. The tree builder skips a net with one sink,
# so a gate with one load, as each sram's, is made strong enough to drive it: with ICGx1 the srams' clock
# pins saw 300 to 400 ps of slew. The phase gates feed the trunks built above.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_scan_clocks.* [$inst getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[llength [net_loads $gated_net]] == 1} {
    $inst swapMaster [[ord::get_db] findMaster $single_load_gate]
  } else {
    lappend branch_nets [$gated_net getName]
  }
}
clock_tree_synthesis -clk_nets $branch_nets -buf_list $register_tree_buffers -root_buf $register_root_buffer \
  -sink_clustering_enable -repair_clock_nets
detailed_placement
estimate_parasitics -placement

# register branches to the tiles' registers
# Free, scan_en reaches the multiplexer outputs as data, later than the clock, so the arrivals behind the
# multiplexers are read with shift off.
set_case_analysis 0 [get_ports scan_en]
set tile_pins(core) {}
set tile_pins(ring) {}
for {set column 0} {$column < 4} {incr column} {
  set column_pins(core,$column) {}
  set column_pins(ring,$column) {}
}
foreach inst [tile_insts] {
  set column [string index [$inst getName] end]
  foreach kind {core ring} {
    lappend tile_pins($kind) [$inst findITerm clk_$kind]
    lappend column_pins($kind,$column) [$inst findITerm clk_$kind]
  }
}
# The mean insertion of the tile's registers comes with its views. The midpoint of the model's earliest and
# latest register lies 10 ps after it at SS, which left the hold reference of the port budgets late.
foreach kind {core ring} {
  set tile_insertion($kind) [view_mean_insertion $tile_views/${tile}_SS_insertion.txt clk_$kind]
}

dict for {branch setting} $branches {
  set kind [lindex $setting 0]
  set target [expr {[mean_pin_arrival $column_pins($kind,$branch_column($branch))] + $tile_insertion($kind)}]
  set net [[[$block findInst clock_${branch}_root] findITerm Y] getNet]
  delay_to_target $net $branch_registers($branch) $target $delay_buffer $branch_root($branch) \
    clock_${branch}_registers_delay $delay_trim_buffers
}

# sram clock pins to the tiles' registers
# Each sram's gate drives its clock pin alone, and a delay between them brings the pin to the west end's
# target.
set core_target [expr {[mean_pin_arrival $column_pins(core,0)] + $tile_insertion(core)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set point [lmap value [inst_centre [[net_driver $net] getInst]] {expr {double($value) / $dbu}}]
  delay_to_target $net [list $clock_pin] $core_target $delay_buffer $point [$inst getName]_clock_delay \
    $delay_trim_buffers
}
detailed_placement
estimate_parasitics -placement

# arrivals as built
set file [open $build/cts_clocks.txt w]
foreach kind {core ring} {
  puts $file [format "tile clk_%s pins %6.1f ps, tile view mean insertion %6.1f ps" $kind \
    [mean_pin_arrival $tile_pins($kind)] $tile_insertion($kind)]
  for {set column 0} {$column < 4} {incr column} {
    puts $file [format "column %d clk_%s tile registers %6.1f ps" $column $kind \
      [expr {[mean_pin_arrival $column_pins($kind,$column)] + $tile_insertion($kind)}]]
  }
}
dict for {branch setting} $branches {
  puts $file [format "%-10s registers %6.1f ps" $branch [mean_pin_arrival $branch_registers($branch)]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    puts $file [format "%-24s clock pin %6.1f ps" [$inst getName] [mean_pin_arrival [list [$inst findITerm clk]]]]
  }
}
close $file
report_clock_skew -digits 1 >> $build/cts_clocks.txt

# phase 0 within its column
# Phases are balanced only within a column. In shift the west end's registers take phase 0 with column 0's
# tiles, so whichever of the two branches arrives first is delayed to the other. The scan clock is traced
# through the multiplexers' phase inputs with shift on.
unset_disable_timing -from B1 -to Y [get_cells u_scan_clocks.u_mux_*.u_mux]
set_case_analysis 1 [get_ports scan_en]
set column0_pins [lmap name {u_tile_n0 u_tile_s0} {[$block findInst $name] findITerm clk_core}]
set west_shift [mean_pin_arrival $branch_registers(core_west)]
set column0_shift [expr {[mean_pin_arrival $column0_pins] + $tile_insertion(core)}]
if {$west_shift > $column0_shift} {
  lassign [inst_centre [$block findInst u_scan_clocks.u_mux_core_column0.u_mux]] x y
  delay_to_target $phase_tap_net(0) $column0_pins [expr {$west_shift - $tile_insertion(core)}] $delay_buffer \
    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3 * $row_height}]] clock_phase0_column0_delay \
    $delay_trim_buffers
} else {
  lassign [inst_centre [$block findInst u_scan_clocks.u_mux_core_west.u_mux]] x y
  delay_to_target $west_phase_net $branch_registers(core_west) $column0_shift $delay_buffer \
    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3 * $row_height}]] clock_phase0_west_delay \
    $delay_trim_buffers
}
detailed_placement
estimate_parasitics -placement
set column0_shift [expr {[mean_pin_arrival $column0_pins] + $tile_insertion(core)}]
lassign [inst_centre [$block findInst u_scan_clocks.u_mux_ring_west.u_mux]] x y
delay_to_target $ring_phase_net $branch_registers(ring_west) $column0_shift $delay_buffer \
  [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3 * $row_height}]] clock_phase0_ring_west_delay \
    $delay_trim_buffers
detailed_placement
estimate_parasitics -placement
set file [open $build/cts_clocks.txt a]
puts $file [format "shift: west end registers %6.1f ps, its ring registers %6.1f ps, column 0 tile registers %6.1f ps" \
  [mean_pin_arrival $branch_registers(core_west)] [mean_pin_arrival $branch_registers(ring_west)] \
  [expr {[mean_pin_arrival $column0_pins] + $tile_insertion(core)}]]
close $file
unset_case_analysis [get_ports scan_en]

write_db $build/cts_tree.odb
