name,figure,value
gnss_engine,bench_bin_cycles,11443
gnss_engine,bench_search_end_ns,1.87234e+06
gnss_engine,bench_search_start_ns,506495
gnss_engine,cell_area_um2,708394
gnss_engine,core_area_um2,3.45165e+06
gnss_engine,die_area_um2,3.50999e+06
gnss_engine,excepted_endpoints,176
gnss_engine,exceptions,12
gnss_engine,hold_slack_ns,0.037605
gnss_engine,max_delays_ns,8.6956
gnss_engine,period_ns,8.6956
gnss_engine,power_mw,28.982
gnss_engine,setup_slack_ns,1.04683
gnss_engine,synth_cells,37903
gnss_engine,timed_endpoints,24696
gnss_engine,wire_length_um,2.89843e+06
