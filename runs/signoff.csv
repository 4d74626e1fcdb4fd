name,figure,value
ohp_port,bench_client_blocks_checked,6424
ohp_port,bench_cycles,9971
ohp_port,bench_data_blocks_offered,36706
ohp_port,bench_foreign_client_blocks,0
ohp_port,bench_latency_max_ns,6.332
ohp_port,bench_management_blocks,2319
ohp_port,bench_overhead_blocks_offered,672
ohp_port,bench_throughput_gbps,1600
ohp_port,cell_area_um2,5441.91
ohp_port,core_area_um2,8188.86
ohp_port,die_area_um2,8609.34
ohp_port,excepted_endpoints,3268
ohp_port,exceptions,40
ohp_port,hold_slack_ns,0.000286
ohp_port,max_delays_ns,0.625
ohp_port,period_ns,0.63993
ohp_port,power_mw,30.9688
ohp_port,setup_slack_ns,0.006643
ohp_port,synth_cells,27228
ohp_port,timed_endpoints,56000
ohp_port,wire_length_um,187143
ohp_top,bench_client_blocks_checked,6424
ohp_top,bench_cycles,9971
ohp_top,bench_data_blocks_offered,36706
ohp_top,bench_foreign_client_blocks,0
ohp_top,bench_latency_max_ns,6.332
ohp_top,bench_management_blocks,2319
ohp_top,bench_overhead_blocks_offered,672
ohp_top,bench_throughput_gbps,1600
ohp_top,cell_area_um2,7153.01
ohp_top,core_area_um2,86288.4
ohp_top,die_area_um2,87646.7
ohp_top,excepted_endpoints,1802
ohp_top,exceptions,56
ohp_top,hold_slack_ns,0.006696
ohp_top,max_delays_ns,0.625
ohp_top,period_ns,0.63993
ohp_top,power_mw,303.269
ohp_top,setup_slack_ns,0.00782
ohp_top,synth_cells,32441
ohp_top,timed_endpoints,75543
ohp_top,wire_length_um,589714
ohp_top_eco1,bench_cycles,9971
ohp_top_eco1,bench_data_blocks_offered,36706
ohp_top_eco1,bench_latency_max_ns,6.332
ohp_top_eco1,bench_management_blocks,2319
ohp_top_eco1,bench_overhead_blocks_offered,672
ohp_top_eco1,bench_throughput_gbps,1600
ohp_top_eco1,cell_area_um2,8198.14
ohp_top_eco1,core_area_um2,86288.4
ohp_top_eco1,die_area_um2,87646.7
ohp_top_eco1,excepted_endpoints,1802
ohp_top_eco1,exceptions,56
ohp_top_eco1,hold_slack_ns,0.007247
ohp_top_eco1,max_delays_ns,0.625
ohp_top_eco1,period_ns,0.63993
ohp_top_eco1,power_mw,308.125
ohp_top_eco1,setup_slack_ns,0.014869
ohp_top_eco1,synth_cells,32441
ohp_top_eco1,timed_endpoints,75543
ohp_top_eco1,wire_length_um,602317
