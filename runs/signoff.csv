name,figure,value
honiara_pwo,bench_chain_fclk_per_line,2
honiara_pwo,bench_edge_pclk_per_line,4
honiara_pwo,bench_grant_burst_misses,7
honiara_pwo,bench_grant_latency_lines,14
honiara_pwo,bench_grant_latency_misses,0
honiara_pwo,bench_latency_lines,18
honiara_pwo,bench_latency_misses,0
honiara_pwo,bench_lines_dropped,0
honiara_pwo,bench_lines_lost_in_reset,0
honiara_pwo,bench_lines_written,2625
honiara_pwo,bench_max_grant_latency_ns,5.334
honiara_pwo,bench_max_latency_ns,9.663
honiara_pwo,bench_pclk_per_line,4
honiara_pwo,bench_queue_depth,24
honiara_pwo,bench_unloaded_latency_ns,7.123
honiara_pwo,bench_yields,0
honiara_pwo,cell_area_um2,2068.07
honiara_pwo,core_area_um2,68644.9
honiara_pwo,die_area_um2,69812.9
honiara_pwo,excepted_endpoints,52
honiara_pwo,exceptions,9
honiara_pwo,hold_slack_ns,-0.007723
honiara_pwo,max_delays_ns,0.889
honiara_pwo,period_ns,0.889
honiara_pwo,power_mw,138.038
honiara_pwo,setup_slack_ns,-0.028121
honiara_pwo,synth_cells,9424
honiara_pwo,timed_endpoints,17101
honiara_pwo,wire_length_um,404453
pwo_port,bench_chain_fclk_per_line,2
pwo_port,bench_edge_pclk_per_line,4
pwo_port,bench_grant_burst_misses,7
pwo_port,bench_grant_latency_lines,14
pwo_port,bench_grant_latency_misses,0
pwo_port,bench_latency_lines,18
pwo_port,bench_latency_misses,0
pwo_port,bench_lines_dropped,0
pwo_port,bench_lines_lost_in_reset,0
pwo_port,bench_lines_written,2625
pwo_port,bench_max_grant_latency_ns,5.334
pwo_port,bench_max_latency_ns,9.663
pwo_port,bench_pclk_per_line,4
pwo_port,bench_queue_depth,24
pwo_port,bench_unloaded_latency_ns,7.123
pwo_port,bench_yields,0
pwo_port,cell_area_um2,4753.66
pwo_port,core_area_um2,7433.7
pwo_port,die_area_um2,7833.31
pwo_port,excepted_endpoints,5552
pwo_port,exceptions,7
pwo_port,hold_slack_ns,0.006144
pwo_port,max_delays_ns,0.889
pwo_port,period_ns,0.889
pwo_port,power_mw,8.53746
pwo_port,setup_slack_ns,-0.025289
pwo_port,synth_cells,26783
pwo_port,timed_endpoints,34282
pwo_port,wire_length_um,223356
