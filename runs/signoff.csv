name,figure,value
chinle_ptw,bench_fill_cycles_per_line,2
chinle_ptw,bench_fill_wake_cycles,1
chinle_ptw,bench_hit_latency_cycles,5
chinle_ptw,bench_lookups_per_cycle,1
chinle_ptw,cell_area_um2,6988.84
chinle_ptw,core_area_um2,35583.5
chinle_ptw,die_area_um2,37484.9
chinle_ptw,excepted_endpoints,316
chinle_ptw,exceptions,8
chinle_ptw,hold_slack_ns,0.003259
chinle_ptw,max_delays_ns,1.25
chinle_ptw,period_ns,1.25
chinle_ptw,power_mw,47.402
chinle_ptw,setup_slack_ns,0.005404
chinle_ptw,synth_cells,51257
chinle_ptw,timed_endpoints,31028
chinle_ptw,wire_length_um,496016
