name,figure,value
clover_pva,bench_block_cycles,64
clover_pva,bench_latency_line_periods,14.829
clover_pva,cell_area_um2,727449
clover_pva,core_area_um2,5.85357e+06
clover_pva,die_area_um2,6.49933e+06
clover_pva,excepted_endpoints,14182
clover_pva,exceptions,20
clover_pva,hold_slack_ns,0.07608
clover_pva,max_delays_ns,10
clover_pva,period_ns,10
clover_pva,power_mw,12.5227
clover_pva,setup_slack_ns,1.14948
clover_pva,synth_cells,24936
clover_pva,timed_endpoints,44323
clover_pva,wire_length_um,3.48038e+06
