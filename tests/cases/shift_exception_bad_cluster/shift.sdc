# shift mode: scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# column 2 scan inputs
# Wrong: these paths end on SI pins behind the tile pins, which carry the chain's data in shift.
set_false_path -hold -from [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]

# west end chain
# Wrong: the first register of the chain takes SI in shift.
set_false_path -hold -to [get_pins {u_memx.req_write*/SI}]

# phase gate
# Wrong: the gate's SE is tied low, so its enable picks the phase in shift.
set_false_path -hold -to [get_pins {u_scan_clocks.u_gate_phase2.u_icg/ENA}]

# ring port logic
# Right, as in the cluster's shift SDC.
set_false_path -hold -from [get_cells {u_ring_top.u_update_sync.d*}] -to [get_pins {u_ring_top.u_update_sync.first*/D}]
