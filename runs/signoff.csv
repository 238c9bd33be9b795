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
fecd,cell_area_um2,12419.4
fecd,core_area_um2,44103.9
fecd,die_area_um2,45072
fecd,excepted_endpoints,516
fecd,exceptions,8
fecd,hold_slack_ns,0.009751
fecd,max_delays_ns,10.941
fecd,period_ns,0.941
fecd,power_mw,67.3558
fecd,setup_slack_ns,0.066914
fecd,synth_cells,75282
fecd,timed_endpoints,63192
fecd,wire_length_um,731841
fecd-eco,bench_array_words_per_cycle,0.864
fecd-eco,bench_cycles,71944
fecd-eco,bench_missed_retires,0
fecd-eco,bench_passes_per_block,2
fecd-eco,bench_stream_gbps,50.008
fecd-eco,bench_stream_gbps_from_arrival,31.82
fecd-eco,bench_stress_missed_retires,39
fecd-eco,bench_stress_passes_mean,0.86
fecd-eco,bench_stress_passes_min,0
fecd-eco,cell_area_um2,12419.4
fecd-eco,core_area_um2,44103.9
fecd-eco,die_area_um2,45072
fecd-eco,excepted_endpoints,516
fecd-eco,exceptions,8
fecd-eco,hold_slack_ns,0.009516
fecd-eco,max_delays_ns,10.941
fecd-eco,period_ns,0.941
fecd-eco,power_mw,67.2187
fecd-eco,setup_slack_ns,0.054951
fecd-eco,synth_cells,75282
fecd-eco,timed_endpoints,63192
fecd-eco,wire_length_um,731841
fecd_fast,bench_array_words_per_cycle,0.864
fecd_fast,bench_cycles,71954
fecd_fast,bench_missed_retires,0
fecd_fast,bench_passes_per_block,2
fecd_fast,bench_stream_gbps,52.994
fecd_fast,bench_stream_gbps_from_arrival,33.72
fecd_fast,bench_stress_missed_retires,37
fecd_fast,bench_stress_passes_mean,0.93
fecd_fast,bench_stress_passes_min,0
fecd_fast,cell_area_um2,12419.4
fecd_fast,core_area_um2,44103.9
fecd_fast,die_area_um2,45072
fecd_fast,excepted_endpoints,516
fecd_fast,exceptions,8
fecd_fast,hold_slack_ns,0.009516
fecd_fast,max_delays_ns,10.888
fecd_fast,period_ns,0.888
fecd_fast,power_mw,68.7735
fecd_fast,setup_slack_ns,0.015326
fecd_fast,synth_cells,75282
fecd_fast,timed_endpoints,63192
fecd_fast,wire_length_um,731841
