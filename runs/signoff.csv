name,figure,value
fecd,bench_array_words_per_cycle,0.864
fecd,bench_cycles,71944
fecd,bench_missed_retires,0
fecd,bench_passes_per_block,2
fecd,bench_stream_gbps,50.008
fecd,bench_stream_gbps_from_arrival,31.82
fecd,bench_stress_missed_retires,39
fecd,bench_stress_passes_mean,0.86
fecd,bench_stress_passes_min,0
fecd,cell_area_um2,12888.5
fecd,core_area_um2,45233.7
fecd,die_area_um2,46214.1
fecd,excepted_endpoints,516
fecd,exceptions,8
fecd,hold_slack_ns,0.009282
fecd,max_delays_ns,10.941
fecd,period_ns,0.941
fecd,power_mw,67.8471
fecd,setup_slack_ns,0.071359
fecd,synth_cells,82746
fecd,timed_endpoints,63292
fecd,wire_length_um,789703
fecd-eco,bench_array_words_per_cycle,0.864
fecd-eco,bench_cycles,71944
fecd-eco,bench_missed_retires,0
fecd-eco,bench_passes_per_block,2
fecd-eco,bench_stream_gbps,50.008
fecd-eco,bench_stream_gbps_from_arrival,31.82
fecd-eco,bench_stress_missed_retires,39
fecd-eco,bench_stress_passes_mean,0.86
fecd-eco,bench_stress_passes_min,0
fecd-eco,cell_area_um2,12888.5
fecd-eco,core_area_um2,45233.7
fecd-eco,die_area_um2,46214.1
fecd-eco,excepted_endpoints,516
fecd-eco,exceptions,8
fecd-eco,hold_slack_ns,0.009323
fecd-eco,max_delays_ns,10.941
fecd-eco,period_ns,0.941
fecd-eco,power_mw,67.731
fecd-eco,setup_slack_ns,0.067835
fecd-eco,synth_cells,82746
fecd-eco,timed_endpoints,63292
fecd-eco,wire_length_um,789703
fecd_fast,bench_array_words_per_cycle,0.864
fecd_fast,bench_cycles,71954
fecd_fast,bench_missed_retires,0
fecd_fast,bench_passes_per_block,2
fecd_fast,bench_stream_gbps,52.994
fecd_fast,bench_stream_gbps_from_arrival,33.72
fecd_fast,bench_stress_missed_retires,37
fecd_fast,bench_stress_passes_mean,0.93
fecd_fast,bench_stress_passes_min,0
fecd_fast,cell_area_um2,12888.5
fecd_fast,core_area_um2,45233.7
fecd_fast,die_area_um2,46214.1
fecd_fast,excepted_endpoints,516
fecd_fast,exceptions,8
fecd_fast,hold_slack_ns,0.009323
fecd_fast,max_delays_ns,10.888
fecd_fast,period_ns,0.888
fecd_fast,power_mw,69.3164
fecd_fast,setup_slack_ns,0.017896
fecd_fast,synth_cells,82746
fecd_fast,timed_endpoints,63292
fecd_fast,wire_length_um,789703
