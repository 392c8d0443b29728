set design xec_cluster
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set tile_views $::env(TILE_VIEWS)
set_thread_count 4

source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/xec_cluster/procs.tcl

# libraries
# LVT comes first and gives the flops and clock buffers.
set flavours {LVT RVT SLVT}
set corner SS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDFL*}
set sram fakeram_256x64
set tile xec_tile

# constraints
# The flow reads the functional SDC with scan_en and test_mode free.
set test_pins_free 1
set flow_sdc constraints/xec_cluster/func.sdc

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 0.27
set tile_gap 5.0
set spine_height 9.72
set outer_strip 2.97
set memory_channel 9.72
set sram_to_tile 1.62
set east_margin 9.72
set macro_halo 0.54
set edge_pin_layer M5
set side_pin_layer M4
set memory_pin_layer M6
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set spine_region_width 40.0

# power grid
set rail_width 0.018
set strap_pitch 5.4
# M7 straps cross the tiles' M6 pins every 5.4 um, as the tiles' own M5 straps do. The M8 and M9 straps are
# as wide as the layers allow (2 um) at the pitch that the srams had, since their sheet resistance carries
# each bump's current across the tile it feeds: with 1.6 um straps every 10.4 um each tile read 1.5 to 2.0%
# of drop at its pins.
set upper_pitch 5.4
set mesh_pitch 5.2
set mesh_width 2.0

# placement
set place_density 0.55

# scan
# The top's own chains follow the tile chains on the ports. Each takes the registers behind its multiplexers,
# and the west end chain enters its ring registers through a lockup latch.
set scan_chains {16 {phase 0 core u_mux_core_west ring u_mux_ring_west}
                 17 {phase 1 core u_mux_core_column1}
                 18 {phase 3 core u_mux_core_column3}}
set tile_chains 4
# the tile chain that takes a column's two reset registers between its tiles
set reset_chain 0
set scan_buffer BUFx2_ASAP7_75t_L
set scan_column_width 3.0
set lockup_cell DLLx1_ASAP7_75t_L
set synchronizer_first {*u_*sync.first*}

# clock trees
# Repair sees the slow corner for setup and the fast one for hold in one session.
set repair_corners {SS FF}
set clock_wire_layer M5
# The core trunk is SLVT, as the tile's tree is. With LVT trunk buffers the routed trunk reached the tile clock
# pins 406 to 415 ps after the corner pin at SS, and the flat timing's mean insertion came to 600.2 ps against
# 595.
set trunk_buffer(core) BUFx16f_ASAP7_75t_SL
set trunk_buffer(ring) BUFx6f_ASAP7_75t_L
set trunk_buffer(phase) BUFx6f_ASAP7_75t_L
set trunk_spacing 110.0
set single_load_gate ICGx4_ASAP7_75t_L
# The top's register trees and their delay cells are SLVT, as the tile's tree is, so that both scale alike
# between the corners. With LVT cells the branches balanced at SS reached their registers 90 ps before the
# tiles' registers at FF.
set delay_buffer BUFx4_ASAP7_75t_SL
# Each step of delay buffers adds about 22 ps at SS. The first one is then sized among these for the rest.
set delay_trim_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                        BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set register_tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set register_root_buffer BUFx12_ASAP7_75t_SL
set setup_margin 10
# The flat timing of cluster-route-5 read the operation inputs' hold 3.2 ps worse than the tile's views do
# (-0.2 ps at FF against +3 ps), so the cluster repairs hold to 6 ps.
set hold_margin 6

# routing
set signal_layers M2-M7
# Slew is repaired on global-route estimates to this margin (%) below the limit. With 20 the res_out
# registers' inputs, 230 um from the spine stage, read 203 and 223 ps after extraction, 1.39 times the
# estimate.
set routed_slew_margin 35
set clock_layers M4-M7
set routing_adjustment 0.25
# Fill comes in every flavour, so that each gap continues the implant of the cells beside it.
set fill_cells {}
foreach flavour $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_[flavour_tag $flavour]
  }
}
set extraction_rules $platform/rcx_patterns.rules
