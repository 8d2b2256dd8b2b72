name,figure,value
ce_slice,bench_cycles,6572
ce_slice,bench_slice_records_per_kcycle,671
ce_slice,cell_area_um2,7399.25
ce_slice,core_area_um2,33147.7
ce_slice,die_area_um2,33940.9
ce_slice,excepted_endpoints,0
ce_slice,exceptions,2
ce_slice,hold_slack_ns,0.003253
ce_slice,period_ns,1
ce_slice,power_mw,63.0388
ce_slice,setup_slack_ns,0.015267
ce_slice,synth_cells,38847
ce_slice,timed_endpoints,106469
ce_slice,wire_length_um,536518
naturalist_ce,bench_cycles,10770
naturalist_ce,bench_records_per_kcycle,2000
naturalist_ce,bench_workload_from_ns,432
naturalist_ce,bench_workload_to_ns,2479
naturalist_ce,cell_area_um2,12221.7
naturalist_ce,core_area_um2,373293
naturalist_ce,die_area_um2,376615
naturalist_ce,excepted_endpoints,4440
naturalist_ce,exceptions,19
naturalist_ce,hold_slack_ns,0.005596
naturalist_ce,max_delays_ns,20.94
naturalist_ce,period_ns,1
naturalist_ce,power_mw,524.395
naturalist_ce,setup_slack_ns,0.009363
naturalist_ce,synth_cells,41029
naturalist_ce,timed_endpoints,159654
naturalist_ce,wire_length_um,1.42252e+06
