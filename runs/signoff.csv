name,figure,value
clover_pva,bench_block_cycles,64
clover_pva,bench_latency_line_periods,14.829
clover_pva,cell_area_um2,733141
clover_pva,core_area_um2,5.82986e+06
clover_pva,die_area_um2,6.47952e+06
clover_pva,excepted_endpoints,14190
clover_pva,exceptions,20
clover_pva,hold_slack_ns,0.101403
clover_pva,max_delays_ns,8
clover_pva,period_ns,8
clover_pva,power_mw,16.1668
clover_pva,setup_slack_ns,0.184318
clover_pva,synth_cells,24783
clover_pva,timed_endpoints,44338
clover_pva,wire_length_um,3.43695e+06
