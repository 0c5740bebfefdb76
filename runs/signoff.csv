name,figure,value
rre_host,bench_cpl_latency_cycles,7
rre_host,bench_cpl_latency_queued_cycles,7
rre_host,bench_line_interval_cycles,8.33
rre_host,bench_req_latency_cycles,9
rre_host,bench_workload_end_ns,3878
rre_host,bench_workload_start_ns,2278
rre_host,cell_area_um2,7021.84
rre_host,core_area_um2,19087.4
rre_host,die_area_um2,19271
rre_host,excepted_endpoints,0
rre_host,exceptions,1
rre_host,hold_slack_ns,0.005769
rre_host,period_ns,1
rre_host,power_mw,99.9535
rre_host,setup_slack_ns,0.040599
rre_host,synth_cells,32579
rre_host,timed_endpoints,50264
rre_host,wire_length_um,386434
rre_top,bench_cpl_latency_cycles,7
rre_top,bench_cpl_latency_queued_cycles,7
rre_top,bench_line_interval_cycles,8.33
rre_top,bench_req_latency_cycles,9
rre_top,bench_workload_end_ns,3878
rre_top,bench_workload_start_ns,2278
rre_top,cell_area_um2,9048.25
rre_top,core_area_um2,162469
rre_top,die_area_um2,282729
rre_top,excepted_endpoints,296
rre_top,exceptions,9
rre_top,hold_slack_ns,0.004844
rre_top,max_delays_ns,1
rre_top,period_ns,1
rre_top,power_mw,827.438
rre_top,setup_slack_ns,0.041969
rre_top,synth_cells,27951
rre_top,timed_endpoints,65076
rre_top,wire_length_um,2.59524e+06
