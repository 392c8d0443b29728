# clocks
# In shift both clock pins carry the column's scan phase.
create_clock -name clk_scan_ph -period 5000 [get_ports {clk_core clk_ring}]
set core_clock clk_scan_ph
set ring_clock clk_scan_ph
set scan_clock clk_scan_ph

# shift mode: scan enable on
# The flow's hold pass leaves scan_en free, because OpenSTA passes no clock edge through a clock gate whose SE
# is held at 1 and would leave the gated registers untimed. Free, it times the D and SI paths alike.
if {![info exists ::test_pins_free]} {
  set_case_analysis 1 [get_ports scan_en]
}

# ring segment to configuration registers
# With scan_en high every scan flop captures SI, so the configuration registers do not take their D in
# shift. The ring tree reaches the segment about 100 ps before the core tree reaches these registers, and
# their D paths would otherwise need hold delay that serves no mode. scripts/shift_exception_proof.py checks
# that every excepted D pin belongs to a scan flop whose scan enable follows scan_en (make shift-exception).
set_false_path -hold -from [get_cells {u_ring_segment.segment* u_ring_segment.ring_out*}] -to [get_pins {u_config.configuration*/D}]

source constraints/xec_tile/tile.sdc
