source flow/xec_cluster/setup.tcl

# one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output.
set view_corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views/skeleton
read_kit_liberty $platform $view_corner $flavours
read_liberty $platform/lib/NLDM/$sram.lib
read_liberty $tile_views/${tile}_$view_corner.lib
read_db $build/final.odb

# pin list of the views
# scripts/view_tables.py replaces every data pin's timing with tables measured on the cluster flat, so the
# model gives the pins, their capacitance and the clock pins' own groups. The clock ports take the middle
# of the edge range that chip integration may deliver, without a driving cell, because the model counts
# one into every arc, and the parasitics are read after the constraints.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_drive 0 [get_ports {clk_core clk_ring clk_scan}]
set_input_transition 22 [get_ports {clk_core clk_ring clk_scan}]
read_spef $build/final.spef
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/skeleton/${design}_$view_corner.lib

# abstract
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
