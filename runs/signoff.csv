name,figure,value
rob_slice,bench_hit_latency_cycles,11
rob_slice,bench_inval_done_cycles,261
rob_slice,bench_issue_gbps,64
rob_slice,cell_area_um2,5143.02
rob_slice,core_area_um2,22000.2
rob_slice,die_area_um2,22081.4
rob_slice,excepted_endpoints,0
rob_slice,exceptions,3
rob_slice,hold_slack_ns,0.006135
rob_slice,period_ns,1
rob_slice,power_mw,56.5309
rob_slice,setup_slack_ns,0.048603
rob_slice,synth_cells,31847
rob_slice,timed_endpoints,24550
rob_slice,wire_length_um,293472
