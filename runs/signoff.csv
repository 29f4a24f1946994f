name,figure,value
rim,bench_bin_cycles,4400
rim,bench_latency_cycles,5648
rim,bench_latency_spread_cycles,0
rim,cell_area_um2,1.0151e+06
rim,core_area_um2,4.32445e+06
rim,die_area_um2,4.42125e+06
rim,excepted_endpoints,1506
rim,exceptions,10
rim,hold_slack_ns,0.051322
rim,latency_spread_over_runs,0
rim,max_delays_ns,58.333
rim,period_ns,8.333
rim,power_mw,57.8673
rim,setup_slack_ns,0.036965
rim,synth_cells,60062
rim,timed_endpoints,24691
rim,wire_length_um,3.41436e+06
