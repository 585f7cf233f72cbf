name,figure,value
rtu_lane,bench_cycles,1852
rtu_lane,cell_area_um2,1802.06
rtu_lane,core_area_um2,2783.61
rtu_lane,die_area_um2,3025.06
rtu_lane,excepted_endpoints,20
rtu_lane,exceptions,10
rtu_lane,hold_slack_ns,0.021445
rtu_lane,max_delays_ns,1
rtu_lane,period_ns,1.0666
rtu_lane,power_mw,2.83055
rtu_lane,setup_slack_ns,0.021375
rtu_lane,synth_cells,11212
rtu_lane,timed_endpoints,8408
rtu_lane,wire_length_um,50842.2
rtu_top,bench_box_cycles_per_node,2
rtu_top,bench_box_latency_cycles,17
rtu_top,bench_cycles,3015
rtu_top,bench_lanes,16
rtu_top,bench_triangle_cycles_per_query,1.25
rtu_top,bench_window_end_ns,2199.2
rtu_top,bench_window_start_ns,1093.7
rtu_top,box_cycles_per_node_at_16_lanes,2
rtu_top,cell_area_um2,9619.32
rtu_top,core_area_um2,82340.6
rtu_top,die_area_um2,82559.2
rtu_top,excepted_endpoints,176
rtu_top,exceptions,14
rtu_top,hold_slack_ns,0.012193
rtu_top,max_delays_ns,1
rtu_top,period_ns,1.0666
rtu_top,power_mw,55.5991
rtu_top,setup_slack_ns,0.018229
rtu_top,synth_cells,45837
rtu_top,timed_endpoints,35038
rtu_top,triangle_cycles_per_query_at_16_lanes,1.25
rtu_top,wire_length_um,1.07178e+06
rtu_top-eco,bench_box_cycles_per_node,2
rtu_top-eco,bench_box_latency_cycles,17
rtu_top-eco,bench_cycles,3015
rtu_top-eco,bench_lanes,16
rtu_top-eco,bench_triangle_cycles_per_query,1.25
rtu_top-eco,bench_window_end_ns,2199.2
rtu_top-eco,bench_window_start_ns,1093.7
rtu_top-eco,box_cycles_per_node_at_16_lanes,2
rtu_top-eco,cell_area_um2,9568.65
rtu_top-eco,core_area_um2,82340.6
rtu_top-eco,die_area_um2,82559.2
rtu_top-eco,excepted_endpoints,110
rtu_top-eco,exceptions,16
rtu_top-eco,hold_slack_ns,0.012147
rtu_top-eco,max_delays_ns,6.5
rtu_top-eco,period_ns,1.0666
rtu_top-eco,power_mw,55.3986
rtu_top-eco,setup_slack_ns,0.018149
rtu_top-eco,synth_cells,45817
rtu_top-eco,timed_endpoints,34924
rtu_top-eco,triangle_cycles_per_query_at_16_lanes,1.25
rtu_top-eco,wire_length_um,1.06173e+06
