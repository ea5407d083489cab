name,figure,value
rob_slice,bench_hit_latency_cycles,11
rob_slice,bench_inval_done_cycles,261
rob_slice,bench_issue_gbps,64
rob_slice,cell_area_um2,5208.95
rob_slice,core_area_um2,22000.2
rob_slice,die_area_um2,22081.4
rob_slice,excepted_endpoints,0
rob_slice,exceptions,3
rob_slice,hold_slack_ns,0.009507
rob_slice,period_ns,1
rob_slice,power_mw,56.651
rob_slice,setup_slack_ns,0.023543
rob_slice,synth_cells,31874
rob_slice,timed_endpoints,24550
rob_slice,wire_length_um,299530
rob_top,bench_hit_latency_cycles,11
rob_top,bench_inval_done_cycles,261
rob_top,bench_issue_gbps,64
rob_top,cell_area_um2,7792.75
rob_top,core_area_um2,103280
rob_top,die_area_um2,103464
rob_top,excepted_endpoints,1248
rob_top,exceptions,13
rob_top,hold_slack_ns,0.005825
rob_top,max_delays_ns,1
rob_top,period_ns,1
rob_top,power_mw,274.375
rob_top,setup_slack_ns,0.031232
rob_top,synth_cells,36334
rob_top,timed_endpoints,39464
rob_top,wire_length_um,625512
