# clocks
# Phase p passes the clk_scan pulse on which the shift counter stands at p, one pulse in four, so phase
# p rises on the master's edge 1 + 2p and falls on the next edge. The clocks are made at the gates'
# outputs, after the counter, and pass the column and root multiplexers to the tiles and the top's registers.
array set clock_period {clk_scan 1250}
create_clock -name clk_scan -period $clock_period(clk_scan) [get_ports clk_scan]
for {set phase 0} {$phase < 4} {incr phase} {
  set clock_period(clk_scan_ph$phase) [expr {4 * $clock_period(clk_scan)}]
  set rise [expr {1 + 2 * $phase}]
  create_generated_clock -name clk_scan_ph$phase -source [get_ports clk_scan] \
    -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] \
    [get_pins u_scan_clocks.u_gate_phase$phase.u_icg/GCLK]
}

# Column c takes phase c, the west end phase 0 through the root multiplexers, the spine centre phase 1
# and the east edge phase 3 from their column taps.
set column_clocks {clk_scan_ph0 clk_scan_ph1 clk_scan_ph2 clk_scan_ph3}
set west_clock clk_scan_ph0
set east_clock clk_scan_ph3
set ring_clock clk_scan_ph0
set scan_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_clocks [lindex $column_clocks [expr {$chain / 4}]]
}
lappend scan_clocks clk_scan_ph0 clk_scan_ph1 clk_scan_ph3

# shift mode: scan enable on
set_case_analysis 1 [get_ports scan_en]
# shift mode: test mode on
set_case_analysis 1 [get_ports test_mode]

source constraints/xec_cluster/cluster.sdc

# ring port logic
# The update register is clocked from the ring tree, about 175 ps at SS ahead of the core tree's first
# synchronizer stage, and its D path would need hold delay that serves no mode. With scan_en high the
# first stage captures SI, so its D pin takes no data in shift (scripts/shift_exception_proof.py, make
# shift-exception).
set_false_path -hold -from [get_cells {u_ring_top.u_update_sync.d*}] -to [get_pins {u_ring_top.u_update_sync.first*/D}]
