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
