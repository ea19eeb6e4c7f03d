name,figure,value
scu,bench_chunk_pairs_per_kcycle,3868
scu,bench_cycles,5168
scu,bench_mapburst_chunk_pairs_per_kcycle,3371
scu,bench_rotate_chunk_pairs_per_kcycle,3879
scu,bench_window_end_ns,4439
scu,bench_window_start_ns,2448
scu,cell_area_um2,4472.05
scu,core_area_um2,73710
scu,die_area_um2,74303.6
scu,excepted_endpoints,2106
scu,exceptions,18
scu,hold_slack_ns,0.006965
scu,max_delays_ns,15.9375
scu,period_ns,0.9375
scu,power_mw,191.722
scu,setup_slack_ns,0.007441
scu,synth_cells,20205
scu,timed_endpoints,28312
scu,wire_length_um,229650
scu_slice,bench_chunk_pairs_per_kcycle,3868
scu_slice,bench_cycles,5168
scu_slice,bench_mapburst_chunk_pairs_per_kcycle,3371
scu_slice,bench_rotate_chunk_pairs_per_kcycle,3879
scu_slice,bench_window_end_ns,4439
scu_slice,bench_window_start_ns,2448
scu_slice,cell_area_um2,2867.68
scu_slice,core_area_um2,12424
scu_slice,die_area_um2,12697.9
scu_slice,excepted_endpoints,0
scu_slice,exceptions,4
scu_slice,hold_slack_ns,0.004298
scu_slice,period_ns,0.9375
scu_slice,power_mw,42.6991
scu_slice,setup_slack_ns,0.022811
scu_slice,synth_cells,18998
scu_slice,timed_endpoints,13078
scu_slice,wire_length_um,197848
scu_slice_eco,bench_chunk_pairs_per_kcycle,3868
scu_slice_eco,bench_cycles,5168
scu_slice_eco,bench_mapburst_chunk_pairs_per_kcycle,3371
scu_slice_eco,bench_rotate_chunk_pairs_per_kcycle,3879
scu_slice_eco,bench_window_end_ns,4439
scu_slice_eco,bench_window_start_ns,2448
scu_slice_eco,cell_area_um2,2875.95
scu_slice_eco,core_area_um2,12424
scu_slice_eco,die_area_um2,12697.9
scu_slice_eco,excepted_endpoints,0
scu_slice_eco,exceptions,4
scu_slice_eco,hold_slack_ns,0.004613
scu_slice_eco,period_ns,0.9375
scu_slice_eco,power_mw,42.8603
scu_slice_eco,setup_slack_ns,0.012397
scu_slice_eco,synth_cells,18998
scu_slice_eco,timed_endpoints,13078
scu_slice_eco,wire_length_um,197289
