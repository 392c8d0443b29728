# The tile's functional constraints with a port, a pin and a cell that its netlist does not have: the
# hand-off check must fail on each unmatched name.
source constraints/xec_tile/func.sdc
set_input_delay 0 -clock clk_core [get_ports scan_enable]
set_false_path -to [get_pins u_config.configuration_reg/D]
set_false_path -from [get_cells u_ring_segment.segment_copy]
