name,figure,value
sct,bench_lanes,1
sct,bench_ratio_latency_cycles,51
sct,bench_replay_cycles,5173
sct,bench_replay_latency_cycles,54
sct,cell_area_um2,14705.6
sct,core_area_um2,91483.1
sct,die_area_um2,94170.5
sct,die_aspect,1.5
sct,excepted_endpoints,396
sct,exceptions,18
sct,hold_slack_ns,0.009525
sct,max_delays_ns,15.714
sct,period_ns,0.714
sct,power_mw,71.5122
sct,replay_overhead_cycles,53
sct,setup_slack_ns,0.01473
sct,synth_cells,84754
sct,timed_endpoints,68258
sct,wire_length_um,1.1509e+06
