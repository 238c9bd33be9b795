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
fecd,cell_area_um2,13279.1
fecd,core_area_um2,45885.7
fecd,die_area_um2,46873.1
fecd,excepted_endpoints,516
fecd,exceptions,8
fecd,hold_slack_ns,0.009029
fecd,max_delays_ns,10.941
fecd,period_ns,0.941
fecd,power_mw,86.8095
fecd,setup_slack_ns,0.026611
fecd,synth_cells,82611
fecd,timed_endpoints,63264
fecd,wire_length_um,791387
fecd-eco,bench_array_words_per_cycle,0.864
fecd-eco,bench_cycles,71944
fecd-eco,bench_missed_retires,0
fecd-eco,bench_passes_per_block,2
fecd-eco,bench_stream_gbps,50.008
fecd-eco,bench_stream_gbps_from_arrival,31.82
fecd-eco,bench_stress_missed_retires,39
fecd-eco,bench_stress_passes_mean,0.86
fecd-eco,bench_stress_passes_min,0
fecd-eco,cell_area_um2,13279.1
fecd-eco,core_area_um2,45885.7
fecd-eco,die_area_um2,46873.1
fecd-eco,excepted_endpoints,516
fecd-eco,exceptions,8
fecd-eco,hold_slack_ns,0.009029
fecd-eco,max_delays_ns,10.941
fecd-eco,period_ns,0.941
fecd-eco,power_mw,86.7337
fecd-eco,setup_slack_ns,0.023751
fecd-eco,synth_cells,82611
fecd-eco,timed_endpoints,63264
fecd-eco,wire_length_um,791387
