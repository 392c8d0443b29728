source flow/xec_tile/setup.tcl

# one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output, which hides hold
# misses at the cluster.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
read_kit_liberty $platform $corner $flavours
read_db $build/$::env(VIEW_SOURCE).odb

# timing model
# The views are read without a driving cell on the clocks, because the model counts it into every arc.
set timing_views 1
read_constraints $flow_sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# abstract
# The placed tile has no signal wires yet, so every routing layer of the tile is blocked over its whole
# core before the abstract is written. The cluster then routes over the tile on M7 only.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [$block getTech]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
