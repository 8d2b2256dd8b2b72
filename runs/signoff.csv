name,figure,value
ce_slice,bench_cycles,6572
ce_slice,bench_slice_records_per_kcycle,671
ce_slice,cell_area_um2,7530.53
ce_slice,core_area_um2,33147.7
ce_slice,die_area_um2,33940.9
ce_slice,excepted_endpoints,0
ce_slice,exceptions,3
ce_slice,hold_slack_ns,-0.02888
ce_slice,period_ns,1
ce_slice,power_mw,62.8669
ce_slice,setup_slack_ns,-0.04172
ce_slice,synth_cells,38854
ce_slice,timed_endpoints,95252
ce_slice,wire_length_um,470145
