# margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The sram has one Liberty view for every corner, so its cells take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# A tile view's output arcs are one table for both path delays, written at its max paths without derate.
# The tile's min paths see the kit cells' smaller minimum pin capacitance and come out up to 3.6% shorter
# than 0.95 of the max at SS, so the view's arcs take 0.90 early. Flat sessions have no such cell.
if {[llength [get_lib_cells -quiet */xec_tile]]} {
  set_timing_derate -early -cell_delay 0.90 [get_cells u_tile_*]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
foreach clock [lsort -unique [concat $column_clocks $west_clock $east_clock $ring_clock $scan_clocks]] {
  set arrival($clock) [at_mean_arrival $clock]
}

# outer edges: operations, each on its own tile's clock
for {set tile_number 0} {$tile_number < 8} {incr tile_number} {
  set ports [get_ports "op_t${tile_number}_valid\[*\] op_t${tile_number}_word\[*\]"]
  set clock [lindex $column_clocks [expr {$tile_number % 4}]]
  set_input_delay {*}$arrival($clock) -max 530 $ports
  set_input_delay {*}$arrival($clock) -min 0 $ports
}

# west edge: memory
set memory_ports [get_ports {mem_req_* mem_rd_value[*]}]
set_input_delay {*}$arrival($west_clock) -max 470 $memory_ports
set_input_delay {*}$arrival($west_clock) -min 0 $memory_ports

# west edge: ring ports at 40% of the ring clock period
set ring_budget [expr {0.4 * $clock_period($ring_clock)}]
set_input_delay {*}$arrival($ring_clock) -max $ring_budget [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$arrival($ring_clock) -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$arrival($ring_clock) -max $ring_budget [get_ports ring_out]
set_output_delay {*}$arrival($ring_clock) -min 0 [get_ports ring_out]

# west edge: scan chains at 40% of their clock period
for {set chain 0} {$chain < 19} {incr chain} {
  set clock [lindex $scan_clocks $chain]
  set scan_budget [expr {0.4 * $clock_period($clock)}]
  set_input_delay {*}$arrival($clock) -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival($clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival($clock) -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# west edge: static test pins, which only the flow leaves free
set_input_delay {*}$arrival($west_clock) -max [expr {0.4 * $clock_period($west_clock)}] \
  [get_ports {scan_en test_mode}]
set_input_delay {*}$arrival($west_clock) -min 0 [get_ports {scan_en test_mode}]

# east edge: results
set_output_delay {*}$arrival($east_clock) -max 590 [get_ports {res_out[*]}]
set_output_delay {*}$arrival($east_clock) -min 0 [get_ports {res_out[*]}]

# asynchronous resets
# Each reset pin clears its synchronizer at the west end, and in test mode reaches the reset pipeline
# directly. The pin is bounded by one period of the clock of its synchronizer, from the launch at the
# pin, so that every register sees it within a cycle.
set_input_delay 0 -clock $west_clock [get_ports rst_core_n]
set_input_delay 0 -clock $ring_clock [get_ports rst_ring_n]
set_max_delay $clock_period($west_clock) -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $clock_period($ring_clock) -ignore_clock_latency -from [get_ports rst_ring_n]
# The pins are asynchronous to every clock, so they take no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
