name,figure,value
andijan_lsu,bench_aligned_hit_latency_cycles,6
andijan_lsu,bench_aligned_hit_latency_min_cycles,6
andijan_lsu,bench_crossing_load_cycles,2
andijan_lsu,bench_crossing_load_latency_cycles,7
andijan_lsu,bench_crossing_load_latency_min_cycles,7
andijan_lsu,bench_crossing_store_cycles,3
andijan_lsu,bench_gather_latency_cycles,4
andijan_lsu,bench_gathers_per_cycle,1
andijan_lsu,bench_hit_latency_cycles,6
andijan_lsu,bench_index_gather_latency_cycles,4
andijan_lsu,bench_index_gather_latency_min_cycles,4
andijan_lsu,bench_load_gbps,14.4
andijan_lsu,bench_replay_delay_max_cycles,86
andijan_lsu,bench_store_cycles,2
andijan_lsu,bench_stride_gather_latency_cycles,4
andijan_lsu,bench_stride_gather_latency_min_cycles,4
andijan_lsu,bench_unaligned_hit_latency_cycles,6
andijan_lsu,bench_unaligned_hit_latency_min_cycles,6
andijan_lsu,cell_area_um2,6850.41
andijan_lsu,core_area_um2,26233.5
andijan_lsu,die_area_um2,28022.8
andijan_lsu,excepted_endpoints,1451
andijan_lsu,exceptions,14
andijan_lsu,hold_slack_ns,0.012134
andijan_lsu,max_delays_ns,1.111
andijan_lsu,period_ns,1.111
andijan_lsu,power_mw,51.9818
andijan_lsu,setup_slack_ns,0.019332
andijan_lsu,synth_cells,46348
andijan_lsu,timed_endpoints,25948
andijan_lsu,wire_length_um,543891
andijan_lsu_eco1,bench_aligned_hit_latency_cycles,6
andijan_lsu_eco1,bench_aligned_hit_latency_min_cycles,6
andijan_lsu_eco1,bench_crossing_load_cycles,2
andijan_lsu_eco1,bench_crossing_load_latency_cycles,7
andijan_lsu_eco1,bench_crossing_load_latency_min_cycles,7
andijan_lsu_eco1,bench_crossing_store_cycles,3
andijan_lsu_eco1,bench_gather_latency_cycles,4
andijan_lsu_eco1,bench_gathers_per_cycle,1
andijan_lsu_eco1,bench_hit_latency_cycles,6
andijan_lsu_eco1,bench_index_gather_latency_cycles,4
andijan_lsu_eco1,bench_index_gather_latency_min_cycles,4
andijan_lsu_eco1,bench_load_gbps,14.4
andijan_lsu_eco1,bench_replay_delay_max_cycles,86
andijan_lsu_eco1,bench_store_cycles,2
andijan_lsu_eco1,bench_stride_gather_latency_cycles,4
andijan_lsu_eco1,bench_stride_gather_latency_min_cycles,4
andijan_lsu_eco1,bench_unaligned_hit_latency_cycles,6
andijan_lsu_eco1,bench_unaligned_hit_latency_min_cycles,6
andijan_lsu_eco1,cell_area_um2,6749.62
andijan_lsu_eco1,core_area_um2,26233.5
andijan_lsu_eco1,die_area_um2,28022.8
andijan_lsu_eco1,excepted_endpoints,1451
andijan_lsu_eco1,exceptions,14
andijan_lsu_eco1,hold_slack_ns,0.008365
andijan_lsu_eco1,max_delays_ns,1.111
andijan_lsu_eco1,period_ns,1.111
andijan_lsu_eco1,power_mw,70.6811
andijan_lsu_eco1,setup_slack_ns,0.030315
andijan_lsu_eco1,synth_cells,46112
andijan_lsu_eco1,timed_endpoints,25930
andijan_lsu_eco1,wire_length_um,538170
