source flow/xec_cluster/setup.tcl

read_kit_liberty $platform $corner $flavours
read_liberty $platform/lib/NLDM/$sram.lib
read_liberty $tile_views/${tile}_$corner.lib
read_db $build/placed.odb
read_constraints $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops by clock multiplexer
# Before the tree is built, every clock pin of the top hangs on a multiplexer output, directly or through
# the tap buffer beside it.
set block [ord::get_db_block]
set tile_reset_registers {}
foreach tile_inst [tile_insts] {
  lappend tile_reset_registers [lindex [tile_reset_cells $tile_inst] 0]
}
set flops_behind {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $tile_reset_registers} continue
  set mux [clock_mux [$inst findITerm CLK]]
  if {$mux eq ""} {
    utl::error FLW 70 "[$inst getName] is clocked by no clock multiplexer"
  }
  dict lappend flops_behind $mux $inst
}
set chained 0
dict for {chain setting} $scan_chains {
  foreach kind {core ring} {
    if {[dict exists $setting $kind]} {
      set mux [dict get $setting $kind]
      incr chained [llength [dict get $flops_behind $mux]]
    }
  }
}
set flop_count [tcl::mathop::+ {*}[lmap flops [dict values $flops_behind] {llength $flops}]]
foreach flop $tile_reset_registers {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    utl::error FLW 74 "the tile reset register [$flop getName] is no scan flop"
  }
}
if {$chained != $flop_count} {
  utl::error FLW 71 "$chained of $flop_count scan flops lie behind the multiplexers of a chain: [dict keys $flops_behind]"
}

# stitching
# Each chain enters at a buffer beside its pin, walks its registers in columns and leaves through the buffer
# that synthesis tied low at its output. A segment never ends on the first stage of a synchronizer, because
# the crossing check then sees that stage drive a second register.
set dbu [$block getDbUnitsPerMicron]
dict for {chain setting} $scan_chains {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [[lindex [$port_in getBPins] 0] getBBox]
  set buffer [new_cell $scan_buffer scan_in_buffer_$chain [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]]
  [$buffer findITerm A] connect [$port_in getNet]
  set net [new_net scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $net

  set segments {}
  foreach kind {core ring} {
    if {![dict exists $setting $kind]} continue
    set flops [dict get $flops_behind [dict get $setting $kind]]
    set left [tcl::mathfunc::min {*}[lmap flop $flops {lindex [inst_centre $flop] 0}]]
    set right [tcl::mathfunc::max {*}[lmap flop $flops {lindex [inst_centre $flop] 0}]]
    set columns [expr {2 * max(1, round(($right - $left) / ($scan_column_width * $dbu) / 2.0))}]
    set order [serpentine $flops $columns east]
    set last [lindex $order end]
    if {[string match $synchronizer_first [$last getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }
    lappend segments $kind $order
  }

  dict for {kind order} $segments {
    # lockup latch
    # The latch is transparent while the core clock is low, so the bit that the last core register launches
    # reaches the ring registers half a period later, whatever the two trees' insertion.
    if {$kind eq "ring"} {
      set core_last [lindex [dict get $segments core] end]
      lassign [inst_centre $core_last] x y
      set latch [new_cell $lockup_cell scan_lockup_$chain $x $y]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$core_last findITerm CLK] getNet]
      set net [new_net scan_lockup_out_$chain]
      [$latch findITerm Q] connect $net
    }
    set net [stitch_flops $net $order]
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set output_buffer [[net_driver $port_net] getInst]
  if {![string match BUF* [[$output_buffer getMaster] getName]]} {
    utl::error FLW 72 "scan_out\[$chain\] is driven by [$output_buffer getName], not by a buffer"
  }
  set input [first_input $output_buffer]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  remove_dead_drivers $tie_net
  set lengths [lmap {kind order} $segments {string cat "[llength $order] $kind"}]
  utl::info FLW 73 "chain $chain, phase [dict get $setting phase]: [join $lengths {, }] flops"
}

# tile reset registers
# A column's two reset registers join the column's chain where it passes from the north tile to the south
# tile, so that each stays on its own column's phase and no port is added. The RTL already feeds the south
# tile's scan input from its reset register, and leaves the north tile's scan output open.
for {set column 0} {$column < 4} {incr column} {
  set order [lmap row {n s} {lindex [tile_reset_cells [$block findInst u_tile_$row$column]] 0}]
  set south_in [[$block findInst u_tile_s$column] findITerm "scan_in\[$reset_chain\]"]
  set source [[net_driver [$south_in getNet]] getInst]
  while {[regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
    set source [[net_driver [[first_input $source] getNet]] getInst]
  }
  if {$source ne [lindex $order 1]} {
    utl::error FLW 75 "scan_in\[$reset_chain\] of u_tile_s$column is driven from [$source getName], not its reset register"
  }
  set north_out [[$block findInst u_tile_n$column] findITerm "scan_out\[$reset_chain\]"]
  set link_net [$north_out getNet]
  if {$link_net eq "NULL"} {
    set link_net [new_net scan_reset_link_$column]
    $north_out connect $link_net
  } elseif {[llength [net_loads $link_net]]} {
    utl::error FLW 77 "scan_out\[$reset_chain\] of u_tile_n$column already has loads"
  }
  stitch_flops $link_net $order
  set chain [expr {$tile_chains * $column + $reset_chain}]
  utl::info FLW 76 "chain $chain: [join [lmap flop $order {$flop getName}] {, }] between u_tile_n$column and u_tile_s$column"
}
global_connect

# legal placement and repair
# The chains of the spine and the east edge run to their pins at the west end, and get buffered here.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
move_off_tiles $tile
global_connect
detailed_placement
check_placement
check_supplies

# stitched timing
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/scan_slack.txt
report_tns -digits 1 >> $build/scan_slack.txt
report_worst_slack -min -digits 1 >> $build/scan_slack.txt
report_design_area >> $build/scan_slack.txt

write_db $build/scan.odb
check_constraints $build/scan_check_setup.txt
