name,figure,value
chinle_ptw,bench_fill_cycles_per_line,2
chinle_ptw,bench_fill_wake_cycles,1
chinle_ptw,bench_hit_latency_cycles,5
chinle_ptw,bench_lookups_per_cycle,1
chinle_ptw,cell_area_um2,7067.92
chinle_ptw,core_area_um2,35583.5
chinle_ptw,die_area_um2,37484.9
chinle_ptw,excepted_endpoints,316
chinle_ptw,exceptions,8
chinle_ptw,hold_slack_ns,0.003502
chinle_ptw,max_delays_ns,1.25
chinle_ptw,period_ns,1.25
chinle_ptw,power_mw,47.5494
chinle_ptw,setup_slack_ns,0.017606
chinle_ptw,synth_cells,51257
chinle_ptw,timed_endpoints,31192
chinle_ptw,wire_length_um,496001
chinle_ptw_eco1,bench_fill_cycles_per_line,2
chinle_ptw_eco1,bench_fill_wake_cycles,1
chinle_ptw_eco1,bench_hit_latency_cycles,5
chinle_ptw_eco1,bench_lookups_per_cycle,1
chinle_ptw_eco1,cell_area_um2,7073.01
chinle_ptw_eco1,core_area_um2,35583.5
chinle_ptw_eco1,die_area_um2,37484.9
chinle_ptw_eco1,excepted_endpoints,320
chinle_ptw_eco1,exceptions,8
chinle_ptw_eco1,hold_slack_ns,0.003889
chinle_ptw_eco1,max_delays_ns,1.25
chinle_ptw_eco1,period_ns,1.25
chinle_ptw_eco1,power_mw,47.5715
chinle_ptw_eco1,setup_slack_ns,0.011005
chinle_ptw_eco1,synth_cells,51274
chinle_ptw_eco1,timed_endpoints,31202
chinle_ptw_eco1,wire_length_um,498764
chinle_ptw_patched,bench_fill_cycles_per_line,2
chinle_ptw_patched,bench_fill_wake_cycles,1
chinle_ptw_patched,bench_hit_latency_cycles,5
chinle_ptw_patched,bench_lookups_per_cycle,1
chinle_ptw_patched,cell_area_um2,7060.38
chinle_ptw_patched,core_area_um2,35583.5
chinle_ptw_patched,die_area_um2,37484.9
chinle_ptw_patched,excepted_endpoints,320
chinle_ptw_patched,exceptions,8
chinle_ptw_patched,hold_slack_ns,0.002133
chinle_ptw_patched,max_delays_ns,1.25
chinle_ptw_patched,period_ns,1.25
chinle_ptw_patched,power_mw,47.4031
chinle_ptw_patched,setup_slack_ns,0.012608
chinle_ptw_patched,synth_cells,51294
chinle_ptw_patched,timed_endpoints,31214
chinle_ptw_patched,wire_length_um,494069
