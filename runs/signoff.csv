name,figure,value
cluster,bench_broadcast_skew_cycles,0
cluster,bench_hop_latency_max_cycles,4
cluster,bench_hop_latency_min_cycles,4
cluster,bench_lanes,8
cluster,bench_simd_cmacs_per_kcycle,7976.6
cluster,bench_stream_samples_per_kcycle,996
cluster,cell_area_um2,3650.06
cluster,core_area_um2,91998.8
cluster,die_area_um2,94782.8
cluster,excepted_endpoints,380
cluster,exceptions,14
cluster,hold_slack_ns,0.014061
cluster,hop_latency_spread_cycles,0
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,313.114
cluster,setup_slack_ns,0.136613
cluster,simd_cmacs_per_lane_kcycle,997.075
cluster,synth_cells,14863
cluster,timed_endpoints,17865
cluster,wire_length_um,322779
cluster_eco,bench_broadcast_skew_cycles,0
cluster_eco,bench_hop_latency_max_cycles,4
cluster_eco,bench_hop_latency_min_cycles,4
cluster_eco,bench_lanes,8
cluster_eco,bench_simd_cmacs_per_kcycle,7976.6
cluster_eco,bench_stream_samples_per_kcycle,996
cluster_eco,cell_area_um2,3650.06
cluster_eco,core_area_um2,91998.8
cluster_eco,die_area_um2,94782.8
cluster_eco,excepted_endpoints,380
cluster_eco,exceptions,14
cluster_eco,hold_slack_ns,0.014061
cluster_eco,hop_latency_spread_cycles,0
cluster_eco,max_delays_ns,1
cluster_eco,period_ns,1
cluster_eco,power_mw,313.114
cluster_eco,setup_slack_ns,0.134226
cluster_eco,simd_cmacs_per_lane_kcycle,997.075
cluster_eco,synth_cells,14870
cluster_eco,timed_endpoints,17865
cluster_eco,wire_length_um,322874
lane,bench_broadcast_skew_cycles,0
lane,bench_hop_latency_max_cycles,4
lane,bench_hop_latency_min_cycles,4
lane,bench_lanes,8
lane,bench_simd_cmacs_per_kcycle,7976.6
lane,bench_stream_samples_per_kcycle,996
lane,cell_area_um2,2817.91
lane,core_area_um2,8981.35
lane,die_area_um2,9395.42
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.008782
lane,period_ns,1
lane,power_mw,38.0783
lane,setup_slack_ns,0.047296
lane,synth_cells,14084
lane,timed_endpoints,16070
lane,wire_length_um,111991
