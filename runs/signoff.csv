name,figure,value
ohp_port,bench_cycles,9971
ohp_port,bench_data_blocks_offered,36706
ohp_port,bench_latency_max_ns,6.332
ohp_port,bench_management_blocks,2319
ohp_port,bench_overhead_blocks_offered,672
ohp_port,bench_throughput_gbps,1600
ohp_port,cell_area_um2,5285.06
ohp_port,core_area_um2,8258.11
ohp_port,die_area_um2,8680.35
ohp_port,excepted_endpoints,3260
ohp_port,exceptions,40
ohp_port,hold_slack_ns,0.001904
ohp_port,max_delays_ns,0.625
ohp_port,period_ns,0.63993
ohp_port,power_mw,28.8787
ohp_port,setup_slack_ns,0.030614
ohp_port,synth_cells,27149
ohp_port,timed_endpoints,55428
ohp_port,wire_length_um,189536
ohp_top,bench_cycles,9971
ohp_top,bench_data_blocks_offered,36706
ohp_top,bench_latency_max_ns,6.332
ohp_top,bench_management_blocks,2319
ohp_top,bench_overhead_blocks_offered,672
ohp_top,bench_throughput_gbps,1600
ohp_top,cell_area_um2,8053.34
ohp_top,core_area_um2,88987.1
ohp_top,die_area_um2,90332.9
ohp_top,excepted_endpoints,1802
ohp_top,exceptions,56
ohp_top,hold_slack_ns,-0.002212
ohp_top,max_delays_ns,0.625
ohp_top,period_ns,0.63993
ohp_top,power_mw,182.181
ohp_top,setup_slack_ns,-0.000551
ohp_top,synth_cells,32429
ohp_top,timed_endpoints,75543
ohp_top,wire_length_um,557020
