name,figure,value
xec_cluster,bench_cycles,17495
xec_cluster,bench_lanes,16
xec_cluster,bench_ops_per_cycle,128
xec_cluster,bench_sustained_end_ns,20575.3
xec_cluster,bench_sustained_start_ns,16693.3
xec_cluster,cell_area_um2,1467.46
xec_cluster,core_area_um2,73605.4
xec_cluster,die_area_um2,73864.6
xec_cluster,excepted_endpoints,133
xec_cluster,exceptions,20
xec_cluster,hold_slack_ns,0.006607
xec_cluster,max_delays_ns,16.176
xec_cluster,ops_per_lane_slot,1
xec_cluster,period_ns,1.176
xec_cluster,power_mw,93.963
xec_cluster,setup_slack_ns,0.021336
xec_cluster,synth_cells,2272
xec_cluster,timed_endpoints,19119
xec_cluster,wire_length_um,129782
xec_tile,bench_cycles,17495
xec_tile,bench_lanes,16
xec_tile,bench_ops_per_cycle,128
xec_tile,bench_sustained_end_ns,20575.3
xec_tile,bench_sustained_start_ns,16693.3
xec_tile,cell_area_um2,3471.67
xec_tile,core_area_um2,6725.46
xec_tile,die_area_um2,7091.71
xec_tile,excepted_endpoints,1068
xec_tile,exceptions,12
xec_tile,hold_slack_ns,0.001288
xec_tile,max_delays_ns,11.176
xec_tile,period_ns,1.176
xec_tile,power_mw,9.19499
xec_tile,setup_slack_ns,0.152839
xec_tile,synth_cells,22859
xec_tile,timed_endpoints,16221
xec_tile,wire_length_um,228023
