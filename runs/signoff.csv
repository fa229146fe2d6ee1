name,figure,value
btm_engine,bench_bist_cycles,5128
btm_engine,bench_cycles_per_track,7.967
btm_engine,bench_idle_latency_cycles,51
btm_engine,bench_pair_pipes,1
btm_engine,cell_area_um2,137217
btm_engine,core_area_um2,894084
btm_engine,die_area_um2,917201
btm_engine,excepted_endpoints,0
btm_engine,exceptions,7
btm_engine,hold_slack_ns,0.058634
btm_engine,period_ns,12.5
btm_engine,power_mw,30.9521
btm_engine,setup_slack_ns,0.714227
btm_engine,synth_cells,14875
btm_engine,timed_endpoints,10736
btm_engine,wire_length_um,750956
btm_top,bench_bist_cycles,5128
btm_top,bench_cycles_per_track,7.967
btm_top,bench_idle_latency_cycles,51
btm_top,bench_pair_pipes,1
btm_top,cell_area_um2,213282
btm_top,core_area_um2,4.90014e+06
btm_top,die_area_um2,5.03028e+06
btm_top,die_aspect,2.0004
btm_top,excepted_endpoints,972
btm_top,exceptions,15
btm_top,hold_slack_ns,0.059781
btm_top,latency_beyond_fetch,19
btm_top,max_delays_ns,12.5
btm_top,pair_pipes,1
btm_top,period_ns,12.5
btm_top,power_mw,135.671
btm_top,setup_slack_ns,1.27055
btm_top,synth_cells,13691
btm_top,timed_endpoints,19378
btm_top,track_interval_scaled,7.967
btm_top,wire_length_um,1.77244e+06
