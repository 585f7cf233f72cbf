name,figure,value
rtu_lane,bench_cycles,1852
rtu_lane,cell_area_um2,1799.83
rtu_lane,core_area_um2,2783.61
rtu_lane,die_area_um2,3025.06
rtu_lane,excepted_endpoints,20
rtu_lane,exceptions,10
rtu_lane,hold_slack_ns,0.021259
rtu_lane,max_delays_ns,1
rtu_lane,period_ns,1.0666
rtu_lane,power_mw,2.79222
rtu_lane,setup_slack_ns,0.052685
rtu_lane,synth_cells,11028
rtu_lane,timed_endpoints,8408
rtu_lane,wire_length_um,50312.6
