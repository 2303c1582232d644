name,figure,value
tarragon_peb,bench_cycles,15624
tarragon_peb,bench_egress_util_pct,99.99
tarragon_peb,bench_ingress_util_pct,99.71
tarragon_peb,bench_latency_completion_256B_mps256_cycles,26.1
tarragon_peb,bench_latency_completion_256B_mps512_cycles,26.1
tarragon_peb,bench_latency_completion_32B_mps256_cycles,19.2
tarragon_peb,bench_latency_completion_32B_mps512_cycles,18.9
tarragon_peb,bench_latency_completion_64B_mps256_cycles,19.9
tarragon_peb,bench_latency_completion_64B_mps512_cycles,20.5
tarragon_peb,bench_latency_posted_256B_mps256_cycles,16.9
tarragon_peb,bench_latency_posted_256B_mps512_cycles,16.8
tarragon_peb,bench_latency_posted_32B_mps256_cycles,9.8
tarragon_peb,bench_latency_posted_32B_mps512_cycles,10.1
tarragon_peb,bench_latency_posted_64B_mps256_cycles,11.2
tarragon_peb,bench_latency_posted_64B_mps512_cycles,11.2
tarragon_peb,bench_latency_reorder_256B_mps256_cycles,9.2
tarragon_peb,bench_latency_reorder_256B_mps512_cycles,9.2
tarragon_peb,bench_latency_reorder_32B_mps256_cycles,9.3
tarragon_peb,bench_latency_reorder_32B_mps512_cycles,8.8
tarragon_peb,bench_latency_reorder_64B_mps256_cycles,8.6
tarragon_peb,bench_latency_reorder_64B_mps512_cycles,9.3
tarragon_peb,bench_replay_high_water_beats,477
tarragon_peb,cell_area_um2,24739.7
tarragon_peb,core_area_um2,83775.5
tarragon_peb,die_area_um2,86294.9
tarragon_peb,excepted_endpoints,2560
tarragon_peb,exceptions,25
tarragon_peb,hold_slack_ns,-0.000733
tarragon_peb,max_delays_ns,12.0654
tarragon_peb,period_ns,0.8889
tarragon_peb,power_mw,87.6765
tarragon_peb,setup_slack_ns,-0.076651
tarragon_peb,synth_cells,127033
tarragon_peb,timed_endpoints,152241
tarragon_peb,wire_length_um,1.43807e+06
