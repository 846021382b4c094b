name,figure,value
chinle_ptw,bench_fill_cycles_per_line,2
chinle_ptw,bench_fill_wake_cycles,1
chinle_ptw,bench_hit_latency_cycles,5
chinle_ptw,bench_lookups_per_cycle,1
chinle_ptw,cell_area_um2,7233.17
chinle_ptw,core_area_um2,35583.5
chinle_ptw,die_area_um2,37484.9
chinle_ptw,excepted_endpoints,316
chinle_ptw,exceptions,8
chinle_ptw,hold_slack_ns,0.007331
chinle_ptw,max_delays_ns,1.25
chinle_ptw,period_ns,1.25
chinle_ptw,power_mw,47.0753
chinle_ptw,setup_slack_ns,0.00579
chinle_ptw,synth_cells,51461
chinle_ptw,timed_endpoints,30492
chinle_ptw,wire_length_um,504887
