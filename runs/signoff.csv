name,figure,value
honiara_pwo,bench_burst_latency_ns,9.763
honiara_pwo,bench_burst_waits_fclk,4
honiara_pwo,bench_chain_fclk_per_line,2
honiara_pwo,bench_edge_pclk_per_line,4
honiara_pwo,bench_grant_burst_fclk,51
honiara_pwo,bench_grant_burst_others_fclk,97
honiara_pwo,bench_grant_latency_lines,13
honiara_pwo,bench_grant_latency_misses,0
honiara_pwo,bench_latency_lines,18
honiara_pwo,bench_latency_misses,0
honiara_pwo,bench_lines_dropped,0
honiara_pwo,bench_lines_lost_in_reset,0
honiara_pwo,bench_lines_written,2625
honiara_pwo,bench_max_grant_latency_ns,5.334
honiara_pwo,bench_max_latency_ns,9.656
honiara_pwo,bench_pclk_per_line,4
honiara_pwo,bench_queue_depth,24
honiara_pwo,bench_queue_stop_latency_ns,9.886
honiara_pwo,bench_queue_stop_waits_fclk,4
honiara_pwo,bench_unloaded_latency_ns,7.195
honiara_pwo,bench_yields,0
honiara_pwo,cell_area_um2,2179.52
honiara_pwo,core_area_um2,68644.9
honiara_pwo,die_area_um2,69812.9
honiara_pwo,excepted_endpoints,112
honiara_pwo,exceptions,10
honiara_pwo,hold_slack_ns,-0.006776
honiara_pwo,max_delays_ns,0.889
honiara_pwo,period_ns,0.889
honiara_pwo,power_mw,138.234
honiara_pwo,setup_slack_ns,-0.194109
honiara_pwo,synth_cells,9416
honiara_pwo,timed_endpoints,17065
honiara_pwo,wire_length_um,408824
pwo_port,bench_burst_latency_ns,9.763
pwo_port,bench_burst_waits_fclk,4
pwo_port,bench_chain_fclk_per_line,2
pwo_port,bench_edge_pclk_per_line,4
pwo_port,bench_grant_burst_fclk,51
pwo_port,bench_grant_burst_others_fclk,97
pwo_port,bench_grant_latency_lines,13
pwo_port,bench_grant_latency_misses,0
pwo_port,bench_latency_lines,18
pwo_port,bench_latency_misses,0
pwo_port,bench_lines_dropped,0
pwo_port,bench_lines_lost_in_reset,0
pwo_port,bench_lines_written,2625
pwo_port,bench_max_grant_latency_ns,5.334
pwo_port,bench_max_latency_ns,9.656
pwo_port,bench_pclk_per_line,4
pwo_port,bench_queue_depth,24
pwo_port,bench_queue_stop_latency_ns,9.886
pwo_port,bench_queue_stop_waits_fclk,4
pwo_port,bench_unloaded_latency_ns,7.195
pwo_port,bench_yields,0
pwo_port,cell_area_um2,4755.27
pwo_port,core_area_um2,7433.7
pwo_port,die_area_um2,7833.31
pwo_port,excepted_endpoints,5560
pwo_port,exceptions,8
pwo_port,hold_slack_ns,0.007821
pwo_port,max_delays_ns,0.889
pwo_port,period_ns,0.889
pwo_port,power_mw,8.55092
pwo_port,setup_slack_ns,-0.039741
pwo_port,synth_cells,26990
pwo_port,timed_endpoints,34274
pwo_port,wire_length_um,229338
