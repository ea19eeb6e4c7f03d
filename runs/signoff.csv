name,figure,value
scu,bench_backtoback_16_chunk_pairs_per_kcycle,3937
scu,bench_backtoback_8_chunk_pairs_per_kcycle,1972
scu,bench_backtoback_chunk_pairs_per_kcycle,3968
scu,bench_chunk_pairs_per_kcycle,3868
scu,bench_cycles,5168
scu,bench_mapburst_chunk_pairs_per_kcycle,3371
scu,bench_random_bound_chunk_pairs_per_kcycle,3935
scu,bench_random_chunk_pairs_per_kcycle,3753
scu,bench_rotate_chunk_pairs_per_kcycle,3879
scu,bench_window_end_ns,4439
scu,bench_window_start_ns,2448
scu,cell_area_um2,4902.28
scu,core_area_um2,73710
scu,die_area_um2,74303.6
scu,excepted_endpoints,2130
scu,exceptions,18
scu,hold_slack_ns,0.002478
scu,max_delays_ns,15.9375
scu,period_ns,0.9375
scu,power_mw,192.703
scu,setup_slack_ns,0.006833
scu,synth_cells,22958
scu,timed_endpoints,30044
scu,wire_length_um,251650
scu_eco,bench_backtoback_16_chunk_pairs_per_kcycle,3937
scu_eco,bench_backtoback_8_chunk_pairs_per_kcycle,1972
scu_eco,bench_backtoback_chunk_pairs_per_kcycle,3968
scu_eco,bench_chunk_pairs_per_kcycle,3868
scu_eco,bench_cycles,5168
scu_eco,bench_mapburst_chunk_pairs_per_kcycle,3371
scu_eco,bench_random_bound_chunk_pairs_per_kcycle,3935
scu_eco,bench_random_chunk_pairs_per_kcycle,3753
scu_eco,bench_rotate_chunk_pairs_per_kcycle,3879
scu_eco,bench_window_end_ns,4439
scu_eco,bench_window_start_ns,2448
scu_eco,cell_area_um2,4918.87
scu_eco,core_area_um2,73710
scu_eco,die_area_um2,74303.6
scu_eco,excepted_endpoints,2130
scu_eco,exceptions,18
scu_eco,hold_slack_ns,0.006028
scu_eco,max_delays_ns,15.9375
scu_eco,period_ns,0.9375
scu_eco,power_mw,193.553
scu_eco,setup_slack_ns,0.010063
scu_eco,synth_cells,22958
scu_eco,timed_endpoints,30044
scu_eco,wire_length_um,252149
scu_slice,bench_chunk_pairs_per_kcycle,3868
scu_slice,bench_cycles,5168
scu_slice,bench_mapburst_chunk_pairs_per_kcycle,3371
scu_slice,bench_rotate_chunk_pairs_per_kcycle,3879
scu_slice,bench_window_end_ns,4439
scu_slice,bench_window_start_ns,2448
scu_slice,cell_area_um2,2888.84
scu_slice,core_area_um2,12424
scu_slice,die_area_um2,12697.9
scu_slice,excepted_endpoints,0
scu_slice,exceptions,4
scu_slice,hold_slack_ns,0.00593
scu_slice,period_ns,0.9375
scu_slice,power_mw,42.7182
scu_slice,setup_slack_ns,0.022595
scu_slice,synth_cells,18998
scu_slice,timed_endpoints,13078
scu_slice,wire_length_um,197960
scu_slice_eco,bench_chunk_pairs_per_kcycle,3868
scu_slice_eco,bench_cycles,5168
scu_slice_eco,bench_mapburst_chunk_pairs_per_kcycle,3371
scu_slice_eco,bench_rotate_chunk_pairs_per_kcycle,3879
scu_slice_eco,bench_window_end_ns,4439
scu_slice_eco,bench_window_start_ns,2448
scu_slice_eco,cell_area_um2,2898.5
scu_slice_eco,core_area_um2,12424
scu_slice_eco,die_area_um2,12697.9
scu_slice_eco,excepted_endpoints,0
scu_slice_eco,exceptions,4
scu_slice_eco,hold_slack_ns,0.008228
scu_slice_eco,period_ns,0.9375
scu_slice_eco,power_mw,42.8829
scu_slice_eco,setup_slack_ns,0.011283
scu_slice_eco,synth_cells,18998
scu_slice_eco,timed_endpoints,13078
scu_slice_eco,wire_length_um,197473
