name,figure,value
clover_pva,bench_block_cycles,64
clover_pva,bench_latency_line_periods,14.829
clover_pva,cell_area_um2,734761
clover_pva,core_area_um2,5.82986e+06
clover_pva,die_area_um2,6.47952e+06
clover_pva,excepted_endpoints,14190
clover_pva,exceptions,20
clover_pva,hold_slack_ns,0.106484
clover_pva,max_delays_ns,8
clover_pva,period_ns,8
clover_pva,power_mw,16.0553
clover_pva,setup_slack_ns,0.164249
clover_pva,synth_cells,24876
clover_pva,timed_endpoints,44335
clover_pva,wire_length_um,3.48105e+06
