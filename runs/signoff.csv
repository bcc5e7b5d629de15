name,figure,value
egs_part,bench_latency_max_cycles,8
egs_part,bench_latency_min_cycles,8
egs_part,bench_lookups_per_cycle,4
egs_part,cell_area_um2,4373.27
egs_part,core_area_um2,29650.8
egs_part,die_area_um2,29985.3
egs_part,excepted_endpoints,0
egs_part,exceptions,2
egs_part,hold_slack_ns,0.004076
egs_part,period_ns,0.941
egs_part,power_mw,78.258
egs_part,setup_slack_ns,0.009836
egs_part,synth_cells,22091
egs_part,timed_endpoints,21344
egs_part,wire_length_um,371344
