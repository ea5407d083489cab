name,figure,value
rob_slice,bench_hit_latency_cycles,11
rob_slice,bench_inval_done_cycles,261
rob_slice,bench_issue_gbps,70.41
rob_slice,cell_area_um2,5437.2
rob_slice,core_area_um2,22000.2
rob_slice,die_area_um2,22081.4
rob_slice,excepted_endpoints,8
rob_slice,exceptions,5
rob_slice,hold_slack_ns,0.008217
rob_slice,period_ns,0.909
rob_slice,power_mw,60.84
rob_slice,setup_slack_ns,0.036661
rob_slice,synth_cells,32535
rob_slice,timed_endpoints,24542
rob_slice,wire_length_um,308411
rob_top,bench_hit_latency_cycles,11
rob_top,bench_inval_done_cycles,261
rob_top,bench_issue_gbps,70.41
rob_top,cell_area_um2,7024.86
rob_top,core_area_um2,103280
rob_top,die_area_um2,103464
rob_top,excepted_endpoints,1292
rob_top,exceptions,11
rob_top,hold_slack_ns,0.000271
rob_top,max_delays_ns,0.909
rob_top,period_ns,0.909
rob_top,power_mw,295.302
rob_top,setup_slack_ns,0.040193
rob_top,synth_cells,36331
rob_top,timed_endpoints,39104
rob_top,wire_length_um,610388
rob_top_eco,bench_hit_latency_cycles,11
rob_top_eco,bench_inval_done_cycles,261
rob_top_eco,bench_issue_gbps,64
rob_top_eco,cell_area_um2,7861.92
rob_top_eco,core_area_um2,103280
rob_top_eco,die_area_um2,103464
rob_top_eco,excepted_endpoints,1292
rob_top_eco,exceptions,15
rob_top_eco,hold_slack_ns,0.006058
rob_top_eco,max_delays_ns,1
rob_top_eco,period_ns,1
rob_top_eco,power_mw,275.806
rob_top_eco,setup_slack_ns,0.040864
rob_top_eco,synth_cells,36317
rob_top_eco,timed_endpoints,39838
rob_top_eco,wire_length_um,690187
