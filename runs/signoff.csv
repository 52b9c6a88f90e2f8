name,figure,value
vpa,bench_mb_cycles,2718
vpa,cell_area_um2,680102
vpa,core_area_um2,2.21543e+06
vpa,die_area_um2,2.24094e+06
vpa,excepted_endpoints,9098
vpa,exceptions,8
vpa,hold_slack_ns,0.11803
vpa,max_delays_ns,22
vpa,period_ns,7.27
vpa,power_mw,50.0791
vpa,setup_slack_ns,0.918185
vpa,synth_cells,34538
vpa,timed_endpoints,29331
vpa,wire_length_um,3.06037e+06
vpa150,bench_mb_cycles,2718
vpa150,cell_area_um2,680102
vpa150,core_area_um2,2.21543e+06
vpa150,die_area_um2,2.24094e+06
vpa150,excepted_endpoints,9098
vpa150,exceptions,8
vpa150,hold_slack_ns,0.11803
vpa150,max_delays_ns,22
vpa150,period_ns,6.66
vpa150,power_mw,54.665
vpa150,setup_slack_ns,0.308185
vpa150,synth_cells,34538
vpa150,timed_endpoints,29331
vpa150,wire_length_um,3.06037e+06
vpa_eco2,bench_mb_cycles,2718
vpa_eco2,cell_area_um2,663002
vpa_eco2,core_area_um2,2.21543e+06
vpa_eco2,die_area_um2,2.24094e+06
vpa_eco2,excepted_endpoints,8798
vpa_eco2,exceptions,8
vpa_eco2,hold_slack_ns,0.112549
vpa_eco2,max_delays_ns,22
vpa_eco2,period_ns,7.27
vpa_eco2,power_mw,68.2955
vpa_eco2,setup_slack_ns,0.423578
vpa_eco2,synth_cells,34059
vpa_eco2,timed_endpoints,27381
vpa_eco2,wire_length_um,2.94391e+06
vpa_small,bench_mb_cycles,2718
vpa_small,cell_area_um2,672368
vpa_small,core_area_um2,1.78189e+06
vpa_small,die_area_um2,1.80478e+06
vpa_small,die_aspect,1.50192
vpa_small,excepted_endpoints,9098
vpa_small,exceptions,8
vpa_small,hold_slack_ns,0.116684
vpa_small,max_delays_ns,22
vpa_small,period_ns,7.27
vpa_small,power_mw,50.9316
vpa_small,setup_slack_ns,0.364058
vpa_small,synth_cells,34538
vpa_small,timed_endpoints,29385
vpa_small,wire_length_um,3.0711e+06
