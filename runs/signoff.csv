name,figure,value
rim,bench_bin_cycles,4400
rim,bench_latency_cycles,5648
rim,bench_latency_spread_cycles,0
rim,cell_area_um2,1.05554e+06
rim,core_area_um2,4.32445e+06
rim,die_area_um2,4.42125e+06
rim,excepted_endpoints,1814
rim,exceptions,10
rim,hold_slack_ns,0.0525
rim,latency_spread_over_runs,0
rim,max_delays_ns,58.333
rim,period_ns,8.333
rim,power_mw,59.9411
rim,setup_slack_ns,0.60815
rim,synth_cells,60418
rim,timed_endpoints,25019
rim,wire_length_um,3.45531e+06
rim_revb,bench_bin_cycles,4400
rim_revb,bench_latency_cycles,5648
rim_revb,bench_latency_spread_cycles,0
rim_revb,cell_area_um2,1.05554e+06
rim_revb,core_area_um2,4.32445e+06
rim_revb,die_area_um2,4.42125e+06
rim_revb,eco_cells_added_or_moved,0
rim_revb,excepted_endpoints,1814
rim_revb,exceptions,10
rim_revb,hold_slack_ns,0.052492
rim_revb,latency_spread_over_runs,0
rim_revb,max_delays_ns,58.333
rim_revb,period_ns,8.333
rim_revb,power_mw,59.9479
rim_revb,setup_slack_ns,0.346957
rim_revb,synth_cells,60799
rim_revb,timed_endpoints,25021
rim_revb,wire_length_um,3.4563e+06
