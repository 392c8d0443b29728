source flow/xec_cluster/setup.tcl

read_db $build/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# ASAP7 has no antenna rules, so no diodes are inserted. M8 and M9 carry the supplies alone. The router
# runs on 8 threads, as it is most of the cluster's run, and stops after 20 passes, so that a route that
# does not converge ends with its markers reported.
set_thread_count 8
set route_passes 20
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $route_passes
if {![design_is_routed]} {
  utl::error FLW 90 "the cluster has unrouted nets"
}

write_db $build/routed.odb
