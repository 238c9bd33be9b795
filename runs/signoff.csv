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
fecd,cell_area_um2,13318.1
fecd,core_area_um2,45885.7
fecd,die_area_um2,46873.1
fecd,excepted_endpoints,516
fecd,exceptions,8
fecd,hold_slack_ns,0.009668
fecd,max_delays_ns,10.941
fecd,period_ns,0.941
fecd,power_mw,86.7209
fecd,setup_slack_ns,0.03566
fecd,synth_cells,82694
fecd,timed_endpoints,63224
fecd,wire_length_um,775506
