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
cluster6,bench_broadcast_skew_cycles,0
cluster6,bench_hop_latency_max_cycles,4
cluster6,bench_hop_latency_min_cycles,4
cluster6,bench_lanes,6
cluster6,bench_simd_cmacs_per_kcycle,5982.5
cluster6,bench_stream_samples_per_kcycle,996
cluster6,cell_area_um2,2870.13
cluster6,core_area_um2,69224.4
cluster6,die_area_um2,71654.2
cluster6,excepted_endpoints,380
cluster6,exceptions,14
cluster6,hold_slack_ns,0.014698
cluster6,hop_latency_spread_cycles,0
cluster6,max_delays_ns,1
cluster6,period_ns,1
cluster6,power_mw,162.674
cluster6,setup_slack_ns,0.149777
cluster6,simd_cmacs_per_lane_kcycle,997.083
cluster6,synth_cells,11358
cluster6,timed_endpoints,14321
cluster6,wire_length_um,234227
cluster6_fill,bench_broadcast_skew_cycles,0
cluster6_fill,bench_hop_latency_max_cycles,4
cluster6_fill,bench_hop_latency_min_cycles,4
cluster6_fill,bench_lanes,6
cluster6_fill,bench_simd_cmacs_per_kcycle,5991.2
cluster6_fill,bench_stream_samples_per_kcycle,996
cluster6_fill,cell_area_um2,2870.13
cluster6_fill,core_area_um2,69224.4
cluster6_fill,die_area_um2,71654.2
cluster6_fill,excepted_endpoints,380
cluster6_fill,exceptions,14
cluster6_fill,hold_slack_ns,0.014698
cluster6_fill,hop_latency_spread_cycles,0
cluster6_fill,max_delays_ns,1
cluster6_fill,period_ns,1
cluster6_fill,power_mw,162.94
cluster6_fill,setup_slack_ns,0.149777
cluster6_fill,simd_cmacs_per_lane_kcycle,998.533
cluster6_fill,synth_cells,11358
cluster6_fill,timed_endpoints,14321
cluster6_fill,wire_length_um,234227
cluster6_seq,bench_broadcast_skew_cycles,0
cluster6_seq,bench_hop_latency_max_cycles,4
cluster6_seq,bench_hop_latency_min_cycles,4
cluster6_seq,bench_lanes,6
cluster6_seq,bench_simd_cmacs_per_kcycle,5991.2
cluster6_seq,bench_stream_samples_per_kcycle,996
cluster6_seq,cell_area_um2,2870.13
cluster6_seq,core_area_um2,69224.4
cluster6_seq,die_area_um2,71654.2
cluster6_seq,excepted_endpoints,380
cluster6_seq,exceptions,14
cluster6_seq,hold_slack_ns,0.014698
cluster6_seq,hop_latency_spread_cycles,0
cluster6_seq,max_delays_ns,1
cluster6_seq,period_ns,1
cluster6_seq,power_mw,162.674
cluster6_seq,setup_slack_ns,0.149777
cluster6_seq,simd_cmacs_per_lane_kcycle,998.533
cluster6_seq,synth_cells,11358
cluster6_seq,timed_endpoints,14321
cluster6_seq,wire_length_um,234227
cluster_1200,bench_broadcast_skew_cycles,0
cluster_1200,bench_hop_latency_max_cycles,4
cluster_1200,bench_hop_latency_min_cycles,4
cluster_1200,bench_lanes,8
cluster_1200,bench_simd_cmacs_per_kcycle,7976.6
cluster_1200,bench_stream_samples_per_kcycle,996
cluster_1200,cell_area_um2,3673.87
cluster_1200,core_area_um2,91998.8
cluster_1200,die_area_um2,94782.8
cluster_1200,excepted_endpoints,380
cluster_1200,exceptions,14
cluster_1200,hold_slack_ns,0.0135
cluster_1200,hop_latency_spread_cycles,0
cluster_1200,max_delays_ns,0.833
cluster_1200,period_ns,0.833
cluster_1200,power_mw,373.027
cluster_1200,setup_slack_ns,0.036423
cluster_1200,simd_cmacs_per_lane_kcycle,997.075
cluster_1200,simd_gcmacs_per_s,9.57575
cluster_1200,stream_gsamples_per_port_s,1.19568
cluster_1200,synth_cells,14898
cluster_1200,timed_endpoints,17867
cluster_1200,wire_length_um,324007
cluster_1200_eco,bench_broadcast_skew_cycles,0
cluster_1200_eco,bench_hop_latency_max_cycles,4
cluster_1200_eco,bench_hop_latency_min_cycles,4
cluster_1200_eco,bench_lanes,8
cluster_1200_eco,bench_simd_cmacs_per_kcycle,7976.6
cluster_1200_eco,bench_stream_samples_per_kcycle,996
cluster_1200_eco,cell_area_um2,3673.87
cluster_1200_eco,core_area_um2,91998.8
cluster_1200_eco,die_area_um2,94782.8
cluster_1200_eco,excepted_endpoints,380
cluster_1200_eco,exceptions,14
cluster_1200_eco,hold_slack_ns,0.0135
cluster_1200_eco,hop_latency_spread_cycles,0
cluster_1200_eco,max_delays_ns,0.833
cluster_1200_eco,period_ns,0.833
cluster_1200_eco,power_mw,373.028
cluster_1200_eco,setup_slack_ns,0.036444
cluster_1200_eco,simd_cmacs_per_lane_kcycle,997.075
cluster_1200_eco,simd_gcmacs_per_s,9.57575
cluster_1200_eco,stream_gsamples_per_port_s,1.19568
cluster_1200_eco,synth_cells,14895
cluster_1200_eco,timed_endpoints,17867
cluster_1200_eco,wire_length_um,324101
cluster_1200_fill,bench_broadcast_skew_cycles,0
cluster_1200_fill,bench_hop_latency_max_cycles,4
cluster_1200_fill,bench_hop_latency_min_cycles,4
cluster_1200_fill,bench_lanes,8
cluster_1200_fill,bench_simd_cmacs_per_kcycle,7988.3
cluster_1200_fill,bench_stream_samples_per_kcycle,996
cluster_1200_fill,cell_area_um2,3673.87
cluster_1200_fill,core_area_um2,91998.8
cluster_1200_fill,die_area_um2,94782.8
cluster_1200_fill,excepted_endpoints,380
cluster_1200_fill,exceptions,14
cluster_1200_fill,hold_slack_ns,0.0135
cluster_1200_fill,hop_latency_spread_cycles,0
cluster_1200_fill,max_delays_ns,0.833
cluster_1200_fill,period_ns,0.833
cluster_1200_fill,power_mw,373.912
cluster_1200_fill,setup_slack_ns,0.036444
cluster_1200_fill,simd_cmacs_per_lane_kcycle,998.538
cluster_1200_fill,simd_gcmacs_per_s,9.5898
cluster_1200_fill,stream_gsamples_per_port_s,1.19568
cluster_1200_fill,synth_cells,14895
cluster_1200_fill,timed_endpoints,17867
cluster_1200_fill,wire_length_um,324101
cluster_1200_seq,bench_broadcast_skew_cycles,0
cluster_1200_seq,bench_hop_latency_max_cycles,4
cluster_1200_seq,bench_hop_latency_min_cycles,4
cluster_1200_seq,bench_lanes,8
cluster_1200_seq,bench_simd_cmacs_per_kcycle,7988.3
cluster_1200_seq,bench_stream_samples_per_kcycle,996
cluster_1200_seq,cell_area_um2,3673.87
cluster_1200_seq,core_area_um2,91998.8
cluster_1200_seq,die_area_um2,94782.8
cluster_1200_seq,excepted_endpoints,380
cluster_1200_seq,exceptions,14
cluster_1200_seq,hold_slack_ns,0.0135
cluster_1200_seq,hop_latency_spread_cycles,0
cluster_1200_seq,max_delays_ns,0.833
cluster_1200_seq,period_ns,0.833
cluster_1200_seq,power_mw,373.028
cluster_1200_seq,setup_slack_ns,0.036444
cluster_1200_seq,simd_cmacs_per_lane_kcycle,998.538
cluster_1200_seq,simd_gcmacs_per_s,9.5898
cluster_1200_seq,stream_gsamples_per_port_s,1.19568
cluster_1200_seq,synth_cells,14895
cluster_1200_seq,timed_endpoints,17867
cluster_1200_seq,wire_length_um,324101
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
cluster_fill,bench_broadcast_skew_cycles,0
cluster_fill,bench_hop_latency_max_cycles,4
cluster_fill,bench_hop_latency_min_cycles,4
cluster_fill,bench_lanes,8
cluster_fill,bench_simd_cmacs_per_kcycle,7988.3
cluster_fill,bench_stream_samples_per_kcycle,996
cluster_fill,cell_area_um2,3650.06
cluster_fill,core_area_um2,91998.8
cluster_fill,die_area_um2,94782.8
cluster_fill,excepted_endpoints,380
cluster_fill,exceptions,14
cluster_fill,hold_slack_ns,0.014061
cluster_fill,hop_latency_spread_cycles,0
cluster_fill,max_delays_ns,1
cluster_fill,period_ns,1
cluster_fill,power_mw,313.068
cluster_fill,setup_slack_ns,0.13678
cluster_fill,simd_cmacs_per_lane_kcycle,998.538
cluster_fill,synth_cells,14870
cluster_fill,timed_endpoints,17865
cluster_fill,wire_length_um,322874
cluster_lp,bench_broadcast_skew_cycles,0
cluster_lp,bench_hop_latency_max_cycles,4
cluster_lp,bench_hop_latency_min_cycles,4
cluster_lp,bench_lanes,8
cluster_lp,bench_simd_cmacs_per_kcycle,7976.6
cluster_lp,bench_stream_samples_per_kcycle,996
cluster_lp,cell_area_um2,3577.26
cluster_lp,core_area_um2,91998.8
cluster_lp,die_area_um2,94782.8
cluster_lp,excepted_endpoints,380
cluster_lp,exceptions,14
cluster_lp,hold_slack_ns,0.012204
cluster_lp,hop_latency_spread_cycles,0
cluster_lp,max_delays_ns,1
cluster_lp,period_ns,1
cluster_lp,power_mw,211.274
cluster_lp,setup_slack_ns,0.133483
cluster_lp,simd_cmacs_per_lane_kcycle,997.075
cluster_lp,synth_cells,14870
cluster_lp,timed_endpoints,17865
cluster_lp,wire_length_um,321843
cluster_lp_fill,bench_broadcast_skew_cycles,0
cluster_lp_fill,bench_hop_latency_max_cycles,4
cluster_lp_fill,bench_hop_latency_min_cycles,4
cluster_lp_fill,bench_lanes,8
cluster_lp_fill,bench_simd_cmacs_per_kcycle,7988.3
cluster_lp_fill,bench_stream_samples_per_kcycle,996
cluster_lp_fill,cell_area_um2,3577.26
cluster_lp_fill,core_area_um2,91998.8
cluster_lp_fill,die_area_um2,94782.8
cluster_lp_fill,excepted_endpoints,380
cluster_lp_fill,exceptions,14
cluster_lp_fill,hold_slack_ns,0.012204
cluster_lp_fill,hop_latency_spread_cycles,0
cluster_lp_fill,max_delays_ns,1
cluster_lp_fill,period_ns,1
cluster_lp_fill,power_mw,211.406
cluster_lp_fill,setup_slack_ns,0.126166
cluster_lp_fill,simd_cmacs_per_lane_kcycle,998.538
cluster_lp_fill,synth_cells,14870
cluster_lp_fill,timed_endpoints,17865
cluster_lp_fill,wire_length_um,321843
cluster_lp_seq,bench_broadcast_skew_cycles,0
cluster_lp_seq,bench_hop_latency_max_cycles,4
cluster_lp_seq,bench_hop_latency_min_cycles,4
cluster_lp_seq,bench_lanes,8
cluster_lp_seq,bench_simd_cmacs_per_kcycle,7988.3
cluster_lp_seq,bench_stream_samples_per_kcycle,996
cluster_lp_seq,cell_area_um2,3577.26
cluster_lp_seq,core_area_um2,91998.8
cluster_lp_seq,die_area_um2,94782.8
cluster_lp_seq,excepted_endpoints,380
cluster_lp_seq,exceptions,14
cluster_lp_seq,hold_slack_ns,0.012204
cluster_lp_seq,hop_latency_spread_cycles,0
cluster_lp_seq,max_delays_ns,1
cluster_lp_seq,period_ns,1
cluster_lp_seq,power_mw,211.275
cluster_lp_seq,setup_slack_ns,0.133483
cluster_lp_seq,simd_cmacs_per_lane_kcycle,998.538
cluster_lp_seq,synth_cells,14870
cluster_lp_seq,timed_endpoints,17865
cluster_lp_seq,wire_length_um,321843
cluster_seq,bench_broadcast_skew_cycles,0
cluster_seq,bench_hop_latency_max_cycles,4
cluster_seq,bench_hop_latency_min_cycles,4
cluster_seq,bench_lanes,8
cluster_seq,bench_simd_cmacs_per_kcycle,7988.3
cluster_seq,bench_stream_samples_per_kcycle,996
cluster_seq,cell_area_um2,3650.06
cluster_seq,core_area_um2,91998.8
cluster_seq,die_area_um2,94782.8
cluster_seq,excepted_endpoints,380
cluster_seq,exceptions,14
cluster_seq,hold_slack_ns,0.014061
cluster_seq,hop_latency_spread_cycles,0
cluster_seq,max_delays_ns,1
cluster_seq,period_ns,1
cluster_seq,power_mw,313.115
cluster_seq,setup_slack_ns,0.134226
cluster_seq,simd_cmacs_per_lane_kcycle,998.538
cluster_seq,synth_cells,14870
cluster_seq,timed_endpoints,17865
cluster_seq,wire_length_um,322874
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
lane6,bench_broadcast_skew_cycles,0
lane6,bench_hop_latency_max_cycles,4
lane6,bench_hop_latency_min_cycles,4
lane6,bench_lanes,6
lane6,bench_simd_cmacs_per_kcycle,5982.5
lane6,bench_stream_samples_per_kcycle,996
lane6,cell_area_um2,2800.99
lane6,core_area_um2,9004.32
lane6,die_area_um2,9425.97
lane6,excepted_endpoints,0
lane6,exceptions,2
lane6,hold_slack_ns,0.013368
lane6,period_ns,1
lane6,power_mw,25.9621
lane6,setup_slack_ns,0.054984
lane6,synth_cells,14228
lane6,timed_endpoints,16118
lane6,wire_length_um,122138
lane6_fill,bench_broadcast_skew_cycles,0
lane6_fill,bench_hop_latency_max_cycles,4
lane6_fill,bench_hop_latency_min_cycles,4
lane6_fill,bench_lanes,6
lane6_fill,bench_simd_cmacs_per_kcycle,5991.2
lane6_fill,bench_stream_samples_per_kcycle,996
lane6_fill,cell_area_um2,2817.29
lane6_fill,core_area_um2,9004.32
lane6_fill,die_area_um2,9425.97
lane6_fill,excepted_endpoints,0
lane6_fill,exceptions,2
lane6_fill,hold_slack_ns,0.012348
lane6_fill,period_ns,1
lane6_fill,power_mw,26.0064
lane6_fill,setup_slack_ns,0.04939
lane6_fill,synth_cells,14336
lane6_fill,timed_endpoints,16126
lane6_fill,wire_length_um,123700
lane6_seq,bench_broadcast_skew_cycles,0
lane6_seq,bench_hop_latency_max_cycles,4
lane6_seq,bench_hop_latency_min_cycles,4
lane6_seq,bench_lanes,6
lane6_seq,bench_simd_cmacs_per_kcycle,5991.2
lane6_seq,bench_stream_samples_per_kcycle,996
lane6_seq,cell_area_um2,2800.99
lane6_seq,core_area_um2,9004.32
lane6_seq,die_area_um2,9425.97
lane6_seq,excepted_endpoints,0
lane6_seq,exceptions,2
lane6_seq,hold_slack_ns,0.013368
lane6_seq,period_ns,1
lane6_seq,power_mw,25.9621
lane6_seq,setup_slack_ns,0.054984
lane6_seq,synth_cells,14206
lane6_seq,timed_endpoints,16118
lane6_seq,wire_length_um,122165
lane_1200,bench_broadcast_skew_cycles,0
lane_1200,bench_hop_latency_max_cycles,4
lane_1200,bench_hop_latency_min_cycles,4
lane_1200,bench_lanes,8
lane_1200,bench_simd_cmacs_per_kcycle,7976.6
lane_1200,bench_stream_samples_per_kcycle,996
lane_1200,cell_area_um2,2887.12
lane_1200,core_area_um2,8981.35
lane_1200,die_area_um2,9395.42
lane_1200,excepted_endpoints,0
lane_1200,exceptions,2
lane_1200,hold_slack_ns,0.013199
lane_1200,period_ns,0.833
lane_1200,power_mw,45.357
lane_1200,setup_slack_ns,0.051666
lane_1200,synth_cells,15006
lane_1200,timed_endpoints,16070
lane_1200,wire_length_um,116587
lane_1200_fill,bench_broadcast_skew_cycles,0
lane_1200_fill,bench_hop_latency_max_cycles,4
lane_1200_fill,bench_hop_latency_min_cycles,4
lane_1200_fill,bench_lanes,8
lane_1200_fill,bench_simd_cmacs_per_kcycle,7988.3
lane_1200_fill,bench_stream_samples_per_kcycle,996
lane_1200_fill,cell_area_um2,2920.34
lane_1200_fill,core_area_um2,8981.35
lane_1200_fill,die_area_um2,9395.42
lane_1200_fill,excepted_endpoints,0
lane_1200_fill,exceptions,2
lane_1200_fill,hold_slack_ns,0.012257
lane_1200_fill,period_ns,0.833
lane_1200_fill,power_mw,45.4675
lane_1200_fill,setup_slack_ns,0.075146
lane_1200_fill,synth_cells,15428
lane_1200_fill,timed_endpoints,16078
lane_1200_fill,wire_length_um,119574
lane_1200_seq,bench_broadcast_skew_cycles,0
lane_1200_seq,bench_hop_latency_max_cycles,4
lane_1200_seq,bench_hop_latency_min_cycles,4
lane_1200_seq,bench_lanes,8
lane_1200_seq,bench_simd_cmacs_per_kcycle,7988.3
lane_1200_seq,bench_stream_samples_per_kcycle,996
lane_1200_seq,cell_area_um2,2887.12
lane_1200_seq,core_area_um2,8981.35
lane_1200_seq,die_area_um2,9395.42
lane_1200_seq,excepted_endpoints,0
lane_1200_seq,exceptions,2
lane_1200_seq,hold_slack_ns,0.013199
lane_1200_seq,period_ns,0.833
lane_1200_seq,power_mw,45.357
lane_1200_seq,setup_slack_ns,0.051666
lane_1200_seq,synth_cells,15427
lane_1200_seq,timed_endpoints,16070
lane_1200_seq,wire_length_um,116614
lane_fill,bench_broadcast_skew_cycles,0
lane_fill,bench_hop_latency_max_cycles,4
lane_fill,bench_hop_latency_min_cycles,4
lane_fill,bench_lanes,8
lane_fill,bench_simd_cmacs_per_kcycle,7988.3
lane_fill,bench_stream_samples_per_kcycle,996
lane_fill,cell_area_um2,2828.08
lane_fill,core_area_um2,8981.35
lane_fill,die_area_um2,9395.42
lane_fill,excepted_endpoints,0
lane_fill,exceptions,2
lane_fill,hold_slack_ns,0.011995
lane_fill,period_ns,1
lane_fill,power_mw,38.0724
lane_fill,setup_slack_ns,0.054933
lane_fill,synth_cells,14152
lane_fill,timed_endpoints,16078
lane_fill,wire_length_um,109866
lane_lp,bench_broadcast_skew_cycles,0
lane_lp,bench_hop_latency_max_cycles,4
lane_lp,bench_hop_latency_min_cycles,4
lane_lp,bench_lanes,8
lane_lp,bench_simd_cmacs_per_kcycle,7976.6
lane_lp,bench_stream_samples_per_kcycle,996
lane_lp,cell_area_um2,2775.2
lane_lp,core_area_um2,8981.35
lane_lp,die_area_um2,9395.42
lane_lp,excepted_endpoints,0
lane_lp,exceptions,2
lane_lp,hold_slack_ns,0.0126
lane_lp,period_ns,1
lane_lp,power_mw,25.3584
lane_lp,setup_slack_ns,0.094973
lane_lp,synth_cells,14228
lane_lp,timed_endpoints,16118
lane_lp,wire_length_um,111988
lane_lp_fill,bench_broadcast_skew_cycles,0
lane_lp_fill,bench_hop_latency_max_cycles,4
lane_lp_fill,bench_hop_latency_min_cycles,4
lane_lp_fill,bench_lanes,8
lane_lp_fill,bench_simd_cmacs_per_kcycle,7988.3
lane_lp_fill,bench_stream_samples_per_kcycle,996
lane_lp_fill,cell_area_um2,2815.85
lane_lp_fill,core_area_um2,8981.35
lane_lp_fill,die_area_um2,9395.42
lane_lp_fill,excepted_endpoints,0
lane_lp_fill,exceptions,2
lane_lp_fill,hold_slack_ns,0.012614
lane_lp_fill,period_ns,1
lane_lp_fill,power_mw,25.3749
lane_lp_fill,setup_slack_ns,0.078145
lane_lp_fill,synth_cells,14336
lane_lp_fill,timed_endpoints,16126
lane_lp_fill,wire_length_um,116518
lane_lp_seq,bench_broadcast_skew_cycles,0
lane_lp_seq,bench_hop_latency_max_cycles,4
lane_lp_seq,bench_hop_latency_min_cycles,4
lane_lp_seq,bench_lanes,8
lane_lp_seq,bench_simd_cmacs_per_kcycle,7988.3
lane_lp_seq,bench_stream_samples_per_kcycle,996
lane_lp_seq,cell_area_um2,2775.2
lane_lp_seq,core_area_um2,8981.35
lane_lp_seq,die_area_um2,9395.42
lane_lp_seq,excepted_endpoints,0
lane_lp_seq,exceptions,2
lane_lp_seq,hold_slack_ns,0.0126
lane_lp_seq,period_ns,1
lane_lp_seq,power_mw,25.3585
lane_lp_seq,setup_slack_ns,0.094973
lane_lp_seq,synth_cells,14206
lane_lp_seq,timed_endpoints,16118
lane_lp_seq,wire_length_um,112008
lane_seq,bench_broadcast_skew_cycles,0
lane_seq,bench_hop_latency_max_cycles,4
lane_seq,bench_hop_latency_min_cycles,4
lane_seq,bench_lanes,8
lane_seq,bench_simd_cmacs_per_kcycle,7988.3
lane_seq,bench_stream_samples_per_kcycle,996
lane_seq,cell_area_um2,2817.91
lane_seq,core_area_um2,8981.35
lane_seq,die_area_um2,9395.42
lane_seq,excepted_endpoints,0
lane_seq,exceptions,2
lane_seq,hold_slack_ns,0.008782
lane_seq,period_ns,1
lane_seq,power_mw,38.0783
lane_seq,setup_slack_ns,0.047296
lane_seq,synth_cells,14214
lane_seq,timed_endpoints,16070
lane_seq,wire_length_um,112010
