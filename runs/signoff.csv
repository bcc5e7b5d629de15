name,figure,value
egs_part,bench_latency_max_cycles,8
egs_part,bench_latency_min_cycles,8
egs_part,bench_lookups_per_cycle,4
egs_part,cell_area_um2,4227.94
egs_part,core_area_um2,29650.8
egs_part,die_area_um2,29985.3
egs_part,excepted_endpoints,0
egs_part,exceptions,2
egs_part,hold_slack_ns,0.006109
egs_part,period_ns,0.941
egs_part,power_mw,77.4835
egs_part,setup_slack_ns,0.006434
egs_part,synth_cells,21903
egs_part,timed_endpoints,21344
egs_part,wire_length_um,365567
egs_top,bench_latency_max_cycles,8
egs_top,bench_latency_min_cycles,8
egs_top,bench_lookups_per_cycle,4
egs_top,cell_area_um2,4106.57
egs_top,core_area_um2,156817
egs_top,die_area_um2,157584
egs_top,excepted_endpoints,339
egs_top,exceptions,11
egs_top,hold_slack_ns,0.00578
egs_top,latency_spread_cycles,0
egs_top,max_delays_ns,0.941
egs_top,period_ns,0.941
egs_top,power_mw,328.858
egs_top,row_bandwidth_gbps,136.026
egs_top,setup_slack_ns,0.014062
egs_top,synth_cells,19277
egs_top,timed_endpoints,25169
egs_top,wire_length_um,834739
