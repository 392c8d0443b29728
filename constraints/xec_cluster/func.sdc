# clocks
array set clock_period {clk_core 1176 clk_ring 10000 clk_scan 1250}
foreach clock {clk_core clk_ring clk_scan} {
  create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
}
set column_clocks {clk_core clk_core clk_core clk_core}
set west_clock clk_core
set east_clock clk_core
set ring_clock clk_ring
set scan_clocks [lrepeat 19 clk_core]

# test pins
if {[info exists ::test_pins_free]} {
  # The flow leaves scan_en free, so that shift paths take part in hold repair. Both pins change only while
  # every clock is parked low, so their paths are bounded by one shift phase and take no hold check.
  set_max_delay [expr {4 * $clock_period(clk_scan)}] -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
  # The scan ports take no multicycle. They keep one core period and the budgets of cluster.sdc, as sign-off
  # times them in func mode.
} else {
  # functional mode: shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: test mode off
  set_case_analysis 0 [get_ports test_mode]
}

# clock multiplexers
# The multiplexers pass the core and ring clocks outside shift. Their phase inputs are disabled, because
# the timer's check for registers with two clocks does not follow the case analysis on scan_en.
set_disable_timing -from B1 -to Y [get_cells u_scan_clocks.u_mux_*.u_mux]

# core to ring crossing
# The west end chain and chain 3 of every tile enter their ring registers from a lockup latch on the core
# clock. The path serves shift alone, where both clocks carry one phase. Here the clocks are asynchronous,
# and the path is bounded by one ring period from the launching clock pin.
set_max_delay $clock_period(clk_ring) -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# no hold check on the core to ring crossing, as for any asynchronous pair
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ring to core crossing
# The registered ring_update reaches clk_core through the two-flop synchronizer of the ring port logic.
# The crossing is bounded by one core period from the launch flop's clock pin, so that the synchronizer
# sees the new level within a cycle.
set_max_delay $clock_period(clk_core) -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# no hold check across the asynchronous pair
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

source constraints/xec_cluster/cluster.sdc
