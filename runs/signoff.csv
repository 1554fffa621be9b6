name,figure,value
gnss_engine,bench_bin_cycles,11443
gnss_engine,bench_search_end_ns,1.87234e+06
gnss_engine,bench_search_start_ns,506495
gnss_engine,cell_area_um2,722131
gnss_engine,core_area_um2,3.45165e+06
gnss_engine,die_area_um2,3.50999e+06
gnss_engine,excepted_endpoints,178
gnss_engine,exceptions,12
gnss_engine,hold_slack_ns,0.03394
gnss_engine,max_delays_ns,8.6956
gnss_engine,period_ns,8.6956
gnss_engine,power_mw,19.6393
gnss_engine,setup_slack_ns,0.935189
gnss_engine,synth_cells,37713
gnss_engine,timed_endpoints,24776
gnss_engine,wire_length_um,2.90197e+06
gnss_engine_b,bench_bin_cycles,11443
gnss_engine_b,bench_search_end_ns,1.87234e+06
gnss_engine_b,bench_search_start_ns,506495
gnss_engine_b,cell_area_um2,721039
gnss_engine_b,core_area_um2,3.31821e+06
gnss_engine_b,die_area_um2,3.37568e+06
gnss_engine_b,excepted_endpoints,178
gnss_engine_b,exceptions,12
gnss_engine_b,hold_slack_ns,0.061544
gnss_engine_b,max_delays_ns,8.6956
gnss_engine_b,period_ns,8.6956
gnss_engine_b,power_mw,19.8004
gnss_engine_b,setup_slack_ns,0.614733
gnss_engine_b,synth_cells,37713
gnss_engine_b,timed_endpoints,24776
gnss_engine_b,wire_length_um,2.79603e+06
gnss_engine_eco,bench_bin_cycles,11443
gnss_engine_eco,bench_search_end_ns,1.87234e+06
gnss_engine_eco,bench_search_start_ns,506495
gnss_engine_eco,cell_area_um2,711118
gnss_engine_eco,core_area_um2,3.45165e+06
gnss_engine_eco,die_area_um2,3.50999e+06
gnss_engine_eco,excepted_endpoints,3068
gnss_engine_eco,exceptions,12
gnss_engine_eco,hold_slack_ns,0.04904
gnss_engine_eco,max_delays_ns,8.6956
gnss_engine_eco,period_ns,8.6956
gnss_engine_eco,power_mw,29.3342
gnss_engine_eco,setup_slack_ns,0.849323
gnss_engine_eco,synth_cells,37902
gnss_engine_eco,timed_endpoints,24695
gnss_engine_eco,wire_length_um,2.86466e+06
