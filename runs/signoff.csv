name,figure,value
dpm,bench_dwell_cycles,16396
dpm,cell_area_um2,509301
dpm,core_area_um2,7.02957e+06
dpm,die_area_um2,7.08494e+06
dpm,excepted_endpoints,20306
dpm,exceptions,16
dpm,hold_slack_ns,0.122013
dpm,max_delays_ns,19.2
dpm,period_ns,12.8
dpm,power_mw,89.763
dpm,setup_slack_ns,0.784868
dpm,synth_cells,38749
dpm,timed_endpoints,49011
dpm,wire_length_um,2.6189e+06
dpm8,bench_dwell_cycles,8206
dpm8,cell_area_um2,575351
dpm8,core_area_um2,7.02957e+06
dpm8,die_area_um2,7.08494e+06
dpm8,excepted_endpoints,21082
dpm8,exceptions,16
dpm8,hold_slack_ns,0.111718
dpm8,max_delays_ns,19.2
dpm8,period_ns,12.8
dpm8,power_mw,105.111
dpm8,setup_slack_ns,0.788903
dpm8,synth_cells,45998
dpm8,timed_endpoints,51215
dpm8,wire_length_um,2.93749e+06
dpm8_eco,bench_dwell_cycles,8206
dpm8_eco,cell_area_um2,575207
dpm8_eco,core_area_um2,7.02957e+06
dpm8_eco,die_area_um2,7.08494e+06
dpm8_eco,excepted_endpoints,20872
dpm8_eco,exceptions,16
dpm8_eco,hold_slack_ns,0.091466
dpm8_eco,max_delays_ns,19.2
dpm8_eco,period_ns,12.8
dpm8_eco,power_mw,103.878
dpm8_eco,setup_slack_ns,0.678872
dpm8_eco,synth_cells,45658
dpm8_eco,timed_endpoints,51089
dpm8_eco,wire_length_um,2.91325e+06
dpm8_meco,bench_dwell_cycles,8206
dpm8_meco,cell_area_um2,584248
dpm8_meco,core_area_um2,7.02957e+06
dpm8_meco,die_area_um2,7.08494e+06
dpm8_meco,excepted_endpoints,21077
dpm8_meco,exceptions,16
dpm8_meco,hold_slack_ns,0.113145
dpm8_meco,max_delays_ns,19.2
dpm8_meco,period_ns,12.8
dpm8_meco,power_mw,105.13
dpm8_meco,setup_slack_ns,0.404758
dpm8_meco,synth_cells,45774
dpm8_meco,timed_endpoints,51400
dpm8_meco,wire_length_um,2.97613e+06
dpm_89mhz,bench_dwell_cycles,16396
dpm_89mhz,cell_area_um2,529630
dpm_89mhz,core_area_um2,7.02957e+06
dpm_89mhz,die_area_um2,7.08494e+06
dpm_89mhz,excepted_endpoints,20302
dpm_89mhz,exceptions,16
dpm_89mhz,hold_slack_ns,0.109095
dpm_89mhz,max_delays_ns,23.2
dpm_89mhz,period_ns,11.2
dpm_89mhz,power_mw,102.772
dpm_89mhz,setup_slack_ns,0.682337
dpm_89mhz,synth_cells,41247
dpm_89mhz,timed_endpoints,49007
dpm_89mhz,wire_length_um,2.75064e+06
dpm_eco,bench_dwell_cycles,16396
dpm_eco,cell_area_um2,500163
dpm_eco,core_area_um2,7.02957e+06
dpm_eco,die_area_um2,7.08494e+06
dpm_eco,excepted_endpoints,20099
dpm_eco,exceptions,16
dpm_eco,hold_slack_ns,0.095966
dpm_eco,max_delays_ns,19.2
dpm_eco,period_ns,12.8
dpm_eco,power_mw,88.3457
dpm_eco,setup_slack_ns,0.83582
dpm_eco,synth_cells,38852
dpm_eco,timed_endpoints,48883
dpm_eco,wire_length_um,2.60325e+06
dpm_meco,bench_dwell_cycles,16396
dpm_meco,cell_area_um2,505629
dpm_meco,core_area_um2,7.02957e+06
dpm_meco,die_area_um2,7.08494e+06
dpm_meco,excepted_endpoints,20300
dpm_meco,exceptions,16
dpm_meco,hold_slack_ns,0.117448
dpm_meco,max_delays_ns,19.2
dpm_meco,period_ns,12.8
dpm_meco,power_mw,89.3856
dpm_meco,setup_slack_ns,0.609768
dpm_meco,synth_cells,38928
dpm_meco,timed_endpoints,49194
dpm_meco,wire_length_um,2.6226e+06
