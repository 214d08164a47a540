name,figure,value
dpm,bench_dwell_cycles,16396
dpm,cell_area_um2,492291
dpm,core_area_um2,7.02957e+06
dpm,die_area_um2,7.08494e+06
dpm,excepted_endpoints,20057
dpm,exceptions,16
dpm,hold_slack_ns,0.114273
dpm,max_delays_ns,19.2
dpm,period_ns,12.8
dpm,power_mw,124.259
dpm,setup_slack_ns,0.788263
dpm,synth_cells,38971
dpm,timed_endpoints,48844
dpm,wire_length_um,2.54585e+06
dpm8,bench_dwell_cycles,8206
dpm8,cell_area_um2,569198
dpm8,core_area_um2,7.02957e+06
dpm8,die_area_um2,7.08494e+06
dpm8,excepted_endpoints,20829
dpm8,exceptions,16
dpm8,hold_slack_ns,0.109818
dpm8,max_delays_ns,19.2
dpm8,period_ns,12.8
dpm8,power_mw,133.429
dpm8,setup_slack_ns,0.881921
dpm8,synth_cells,45553
dpm8,timed_endpoints,51046
dpm8,wire_length_um,2.89247e+06
