name,figure,value
btm_engine,bench_bist_cycles,5128
btm_engine,bench_cycles_per_track,7.967
btm_engine,bench_idle_latency_cycles,51
btm_engine,bench_pair_pipes,1
btm_engine,cell_area_um2,139090
btm_engine,core_area_um2,937694
btm_engine,die_area_um2,961112
btm_engine,excepted_endpoints,0
btm_engine,exceptions,7
btm_engine,hold_slack_ns,0.032517
btm_engine,period_ns,12.5
btm_engine,power_mw,31.3957
btm_engine,setup_slack_ns,1.25541
btm_engine,synth_cells,14875
btm_engine,timed_endpoints,10736
btm_engine,wire_length_um,685204
