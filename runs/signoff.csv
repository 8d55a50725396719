name,figure,value
sct,bench_lanes,1
sct,bench_ratio_latency_cycles,51
sct,bench_replay_cycles,5173
sct,bench_replay_latency_cycles,54
sct,cell_area_um2,15589.6
sct,core_area_um2,91483.1
sct,die_area_um2,94170.5
sct,die_aspect,1.5
sct,excepted_endpoints,396
sct,exceptions,18
sct,hold_slack_ns,0.003027
sct,max_delays_ns,15.714
sct,period_ns,0.714
sct,power_mw,73.2004
sct,replay_overhead_cycles,53
sct,setup_slack_ns,0.039548
sct,synth_cells,85862
sct,timed_endpoints,68174
sct,wire_length_um,1.26065e+06
sct_1500,bench_lanes,1
sct_1500,bench_ratio_latency_cycles,51
sct_1500,bench_replay_cycles,5173
sct_1500,bench_replay_latency_cycles,54
sct_1500,cell_area_um2,15589.6
sct_1500,core_area_um2,91483.1
sct_1500,die_area_um2,94170.5
sct_1500,die_aspect,1.5
sct_1500,excepted_endpoints,396
sct_1500,exceptions,18
sct_1500,hold_slack_ns,0.003027
sct_1500,max_delays_ns,15.666
sct_1500,period_ns,0.666
sct_1500,power_mw,75.4207
sct_1500,replay_overhead_cycles,53
sct_1500,setup_slack_ns,0.004184
sct_1500,synth_cells,85862
sct_1500,timed_endpoints,68174
sct_1500,wire_length_um,1.26065e+06
sct_eco1,bench_lanes,1
sct_eco1,bench_ratio_latency_cycles,51
sct_eco1,bench_replay_cycles,5173
sct_eco1,bench_replay_latency_cycles,54
sct_eco1,cell_area_um2,15769.5
sct_eco1,core_area_um2,91483.1
sct_eco1,die_area_um2,94170.5
sct_eco1,die_aspect,1.5
sct_eco1,excepted_endpoints,396
sct_eco1,exceptions,18
sct_eco1,hold_slack_ns,0.003068
sct_eco1,max_delays_ns,15.714
sct_eco1,period_ns,0.714
sct_eco1,power_mw,73.1023
sct_eco1,replay_overhead_cycles,53
sct_eco1,setup_slack_ns,0.053076
sct_eco1,synth_cells,87986
sct_eco1,timed_endpoints,68260
sct_eco1,wire_length_um,1.25472e+06
sct_eco1_1500,bench_lanes,1
sct_eco1_1500,bench_ratio_latency_cycles,51
sct_eco1_1500,bench_replay_cycles,5173
sct_eco1_1500,bench_replay_latency_cycles,54
sct_eco1_1500,cell_area_um2,15769.5
sct_eco1_1500,core_area_um2,91483.1
sct_eco1_1500,die_area_um2,94170.5
sct_eco1_1500,die_aspect,1.5
sct_eco1_1500,excepted_endpoints,396
sct_eco1_1500,exceptions,18
sct_eco1_1500,hold_slack_ns,0.003068
sct_eco1_1500,max_delays_ns,15.666
sct_eco1_1500,period_ns,0.666
sct_eco1_1500,power_mw,75.3164
sct_eco1_1500,replay_overhead_cycles,53
sct_eco1_1500,setup_slack_ns,0.005176
sct_eco1_1500,synth_cells,87986
sct_eco1_1500,timed_endpoints,68260
sct_eco1_1500,wire_length_um,1.25472e+06
