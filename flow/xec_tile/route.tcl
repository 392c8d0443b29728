source flow/xec_tile/setup.tcl

read_db $build/grt.odb
# Detailed routing is most of the tile's run, so it takes 8 threads.
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
# Fill goes in before detailed routing, so that the router sees the decap cells' M1.
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# detailed route
# ASAP7 has no antenna rules, so no diodes are inserted.
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -drc_report_iter_step 5 \
  -verbose 1
if {![design_is_routed]} {
  utl::error FLW 50 "the tile has unrouted nets"
}

write_db $build/routed.odb
