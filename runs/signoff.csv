name,figure,value
scu,bench_chunk_pairs_per_kcycle,3868
scu,bench_cycles,5168
scu,bench_mapburst_chunk_pairs_per_kcycle,3371
scu,bench_rotate_chunk_pairs_per_kcycle,3879
scu,bench_window_end_ns,4439
scu,bench_window_start_ns,2448
scu,cell_area_um2,4504.05
scu,core_area_um2,73710
scu,die_area_um2,74303.6
scu,excepted_endpoints,2106
scu,exceptions,18
scu,hold_slack_ns,0.00701
scu,max_delays_ns,15.9375
scu,period_ns,0.9375
scu,power_mw,192.004
scu,setup_slack_ns,0.012261
scu,synth_cells,20205
scu,timed_endpoints,28312
scu,wire_length_um,229050
scu_eco,bench_chunk_pairs_per_kcycle,3868
scu_eco,bench_cycles,5168
scu_eco,bench_mapburst_chunk_pairs_per_kcycle,3371
scu_eco,bench_rotate_chunk_pairs_per_kcycle,3879
scu_eco,bench_window_end_ns,4439
scu_eco,bench_window_start_ns,2448
scu_eco,cell_area_um2,4519.6
scu_eco,core_area_um2,73710
scu_eco,die_area_um2,74303.6
scu_eco,excepted_endpoints,2106
scu_eco,exceptions,18
scu_eco,hold_slack_ns,0.008161
scu_eco,max_delays_ns,15.9375
scu_eco,period_ns,0.9375
scu_eco,power_mw,192.799
scu_eco,setup_slack_ns,0.011263
scu_eco,synth_cells,20205
scu_eco,timed_endpoints,28312
scu_eco,wire_length_um,229254
scu_slice,bench_chunk_pairs_per_kcycle,3868
scu_slice,bench_cycles,5168
scu_slice,bench_mapburst_chunk_pairs_per_kcycle,3371
scu_slice,bench_rotate_chunk_pairs_per_kcycle,3879
scu_slice,bench_window_end_ns,4439
scu_slice,bench_window_start_ns,2448
scu_slice,cell_area_um2,2926.13
scu_slice,core_area_um2,12424
scu_slice,die_area_um2,12697.9
scu_slice,excepted_endpoints,0
scu_slice,exceptions,4
scu_slice,hold_slack_ns,0.010901
scu_slice,period_ns,0.9375
scu_slice,power_mw,42.7499
scu_slice,setup_slack_ns,0.02173
scu_slice,synth_cells,18998
scu_slice,timed_endpoints,13078
scu_slice,wire_length_um,199819
scu_slice_eco,bench_chunk_pairs_per_kcycle,3868
scu_slice_eco,bench_cycles,5168
scu_slice_eco,bench_mapburst_chunk_pairs_per_kcycle,3371
scu_slice_eco,bench_rotate_chunk_pairs_per_kcycle,3879
scu_slice_eco,bench_window_end_ns,4439
scu_slice_eco,bench_window_start_ns,2448
scu_slice_eco,cell_area_um2,2932.81
scu_slice_eco,core_area_um2,12424
scu_slice_eco,die_area_um2,12697.9
scu_slice_eco,excepted_endpoints,0
scu_slice_eco,exceptions,4
scu_slice_eco,hold_slack_ns,0.01205
scu_slice_eco,period_ns,0.9375
scu_slice_eco,power_mw,42.9108
scu_slice_eco,setup_slack_ns,0.012867
scu_slice_eco,synth_cells,18998
scu_slice_eco,timed_endpoints,13078
scu_slice_eco,wire_length_um,199390
