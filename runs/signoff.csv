name,figure,value
cma_lane,bench_load_cycles,1024
cma_lane,bench_macs_per_lane,2
cma_lane,bench_pass_cycles,14996
cma_lane,cell_area_um2,4131.62
cma_lane,core_area_um2,9950.85
cma_lane,die_area_um2,10508.5
cma_lane,excepted_endpoints,0
cma_lane,exceptions,2
cma_lane,hold_slack_ns,0.006865
cma_lane,period_ns,0.943
cma_lane,power_mw,19.9206
cma_lane,setup_slack_ns,0.023533
cma_lane,synth_cells,28284
cma_lane,timed_endpoints,14108
cma_lane,wire_length_um,133540
cma_lane_1200,bench_load_cycles,1024
cma_lane_1200,bench_macs_per_lane,2
cma_lane_1200,bench_pass_cycles,14996
cma_lane_1200,cell_area_um2,4156.2
cma_lane_1200,core_area_um2,9950.85
cma_lane_1200,die_area_um2,10508.5
cma_lane_1200,excepted_endpoints,0
cma_lane_1200,exceptions,2
cma_lane_1200,hold_slack_ns,0.00492
cma_lane_1200,period_ns,0.833
cma_lane_1200,power_mw,22.702
cma_lane_1200,setup_slack_ns,0.004804
cma_lane_1200,synth_cells,28434
cma_lane_1200,timed_endpoints,14108
cma_lane_1200,wire_length_um,133670
cma_lane_eco,bench_load_cycles,1024
cma_lane_eco,bench_macs_per_lane,2
cma_lane_eco,bench_pass_cycles,14996
cma_lane_eco,cell_area_um2,4142.46
cma_lane_eco,cells_moved_share,0
cma_lane_eco,core_area_um2,9950.85
cma_lane_eco,die_area_um2,10508.5
cma_lane_eco,excepted_endpoints,0
cma_lane_eco,exceptions,2
cma_lane_eco,hold_slack_ns,0.006479
cma_lane_eco,period_ns,0.943
cma_lane_eco,power_mw,19.9263
cma_lane_eco,setup_slack_ns,0.023589
cma_lane_eco,synth_cells,28434
cma_lane_eco,timed_endpoints,14108
cma_lane_eco,wire_length_um,136310
cma_top,bench_load_cycles,1024
cma_top,bench_macs_per_lane,2
cma_top,bench_pass_cycles,14996
cma_top,cell_area_um2,1816.52
cma_top,core_area_um2,140309
cma_top,die_area_um2,144636
cma_top,excepted_endpoints,204
cma_top,exceptions,8
cma_top,hold_slack_ns,0.012211
cma_top,max_delays_ns,10.943
cma_top,pass_cycles_over_mac_cycles,-364
cma_top,period_ns,0.943
cma_top,power_mw,100.713
cma_top,setup_slack_ns,0.02088
cma_top,synth_cells,6967
cma_top,timed_endpoints,8501
cma_top,wire_length_um,235890
cma_top_1200,bench_load_cycles,1024
cma_top_1200,bench_macs_per_lane,2
cma_top_1200,bench_pass_cycles,14996
cma_top_1200,cell_area_um2,1823.83
cma_top_1200,core_area_um2,140309
cma_top_1200,die_area_um2,144636
cma_top_1200,excepted_endpoints,204
cma_top_1200,exceptions,8
cma_top_1200,hold_slack_ns,0.012731
cma_top_1200,max_delays_ns,10.833
cma_top_1200,pass_cycles_over_mac_cycles,-364
cma_top_1200,period_ns,0.833
cma_top_1200,power_mw,114.546
cma_top_1200,setup_slack_ns,0.001172
cma_top_1200,synth_cells,6967
cma_top_1200,timed_endpoints,8501
cma_top_1200,wire_length_um,235642
cma_top_eco,bench_load_cycles,1024
cma_top_eco,bench_macs_per_lane,2
cma_top_eco,bench_pass_cycles,14996
cma_top_eco,cell_area_um2,1816.52
cma_top_eco,core_area_um2,140309
cma_top_eco,die_area_um2,144636
cma_top_eco,excepted_endpoints,204
cma_top_eco,exceptions,8
cma_top_eco,hold_slack_ns,0.012211
cma_top_eco,max_delays_ns,10.943
cma_top_eco,pass_cycles_over_mac_cycles,-364
cma_top_eco,period_ns,0.943
cma_top_eco,power_mw,100.736
cma_top_eco,setup_slack_ns,0.02088
cma_top_eco,synth_cells,6967
cma_top_eco,timed_endpoints,8501
cma_top_eco,wire_length_um,235890
cma_update,bench_load_cycles,1024
cma_update,bench_macs_per_lane,2
cma_update,bench_pass_cycles,14996
cma_update,cell_area_um2,1549.42
cma_update,core_area_um2,3123.69
cma_update,die_area_um2,3432.79
cma_update,excepted_endpoints,0
cma_update,exceptions,2
cma_update,hold_slack_ns,0.00832
cma_update,period_ns,0.943
cma_update,power_mw,17.3314
cma_update,setup_slack_ns,0.052951
cma_update,synth_cells,9178
cma_update,timed_endpoints,7572
cma_update,wire_length_um,61583.8
cma_update_1200,bench_load_cycles,1024
cma_update_1200,bench_macs_per_lane,2
cma_update_1200,bench_pass_cycles,14996
cma_update_1200,cell_area_um2,1554.83
cma_update_1200,core_area_um2,3123.69
cma_update_1200,die_area_um2,3432.79
cma_update_1200,excepted_endpoints,0
cma_update_1200,exceptions,2
cma_update_1200,hold_slack_ns,0.009254
cma_update_1200,period_ns,0.833
cma_update_1200,power_mw,19.522
cma_update_1200,setup_slack_ns,0.002139
cma_update_1200,synth_cells,9178
cma_update_1200,timed_endpoints,7572
cma_update_1200,wire_length_um,62265.6
