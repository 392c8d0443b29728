set design xec_tile
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count 4

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

# libraries
# LVT comes first and gives the flops. The clock tree takes SLVT (clock tree settings below).
set flavours {LVT RVT SLVT}
set corner SS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL*}

# constraints
# The flow reads the functional SDC with scan_en free.
set test_pins_free 1
set flow_sdc constraints/xec_tile/func.sdc

# floorplan
set utilization 0.52
set aspect_ratio 1.5
# Placement, repair and stitching add 2.0% to the scan netlist's cell area with port buffers (3,116.9 um2 to
# 3,178 um2 placed and stitched, taps aside, at 16 lanes).
set placement_growth 0.02
# The core is sized for the routed tile. In tile-route-2 the scan netlist's 3,116.9 um2 with port buffers grew
# to 3,579 um2 routed with taps (+14.8%). The scan enable tree and the lower slew margin below take about 75 um2
# of it back, and 0.12 gives 124 row pairs, the largest core whose die stays within the 7,100 um2 ceiling.
set routed_growth 0.12
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set pin_layer M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set lane_pattern {^g_lane\\?\[(\d+)\\?\]\.u_lane\.}

# power grid
set rail_width 0.018
# largest strap pitch; pdn.tcl spaces the pairs evenly from edge to edge
set strap_pitch 5.4

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
# scan enable tree: bins of about 24 flops
set enable_columns 13
set enable_rows 9
set enable_leaf_buffer BUFx4f_ASAP7_75t_L
set enable_column_buffer BUFx6f_ASAP7_75t_L

# scan
set scan_chains 4
set scan_buffer BUFx2_ASAP7_75t_L
set scan_column_width 3.0
set ring_pattern {u_ring_segment.*}
set lockup_cell DLLx1_ASAP7_75t_L

# clock tree and repair
# Repair sees the slow corner for setup and the fast one for hold in one session.
set repair_corners {SS FF}
set clock_wire_layer M5
# With LVT buffers and the RTL's ICGx1 the tree came to 243 ps of mean insertion at SS, against a budget
# of 200. SLVT buffers and gates are used.
set clock_buffers {BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_gate_cell ICGx4_ASAP7_75t_SL
# Nets that get a tree. Every other gated net (clk_op of 32 registers, clk_ex of 2) is driven by its ICGx4
# alone, so that its registers see one gate delay below the core tree.
set clock_tree_nets {clk_core clk_ring u_config.clk_copy u_ring_segment.clk_shift u_load_port.clk_load *.clk_state *.clk_rd}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 10
# Sign-off read -1.5 ps of hold on a path that the flow's global-route estimate had at +3.2 ps (tile-route-2).
set hold_margin 5
# Extracted slews came out up to 1.31 times the global-route estimate on the same pins in tile-route-1
# (1.20 at the 99th percentile), and at most 1.24 times the repair's aim in tile-route-2, whose 24% margin
# cost 1,236 buffers. Repair on routed wires aims 20% below the limit, and the ECO stage repairs the pins
# that extraction still puts over it.
set routed_slew_margin 20

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25
# Fill takes each flavour's cells, so that every gap is filled with the implant of its neighbours.
set fill_cells {}
foreach flavour $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_[flavour_tag $flavour]
  }
}

# views
set view_corners {SS TT FF}
set extraction_rules $platform/rcx_patterns.rules
