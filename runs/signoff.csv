name,figure,value
fecd,bench_array_words_per_cycle,0.873
fecd,bench_cycles,71948
fecd,bench_missed_retires,0
fecd,bench_passes_per_block,2
fecd,bench_stream_gbps,50.009
fecd,bench_stream_gbps_from_arrival,31.821
fecd,bench_stress_missed_retires,38
fecd,bench_stress_passes_mean,0.89
fecd,bench_stress_passes_min,0
fecd,cell_area_um2,13470
fecd,core_area_um2,47038
fecd,die_area_um2,48037.6
fecd,excepted_endpoints,516
fecd,exceptions,8
fecd,hold_slack_ns,0.009775
fecd,max_delays_ns,10.941
fecd,period_ns,0.941
fecd,power_mw,86.7884
fecd,setup_slack_ns,0.04032
fecd,synth_cells,82004
fecd,timed_endpoints,62864
fecd,wire_length_um,800847
