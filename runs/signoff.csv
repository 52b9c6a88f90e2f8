name,figure,value
vpa,bench_mb_cycles,2718
vpa,cell_area_um2,636198
vpa,core_area_um2,2.21543e+06
vpa,die_area_um2,2.24094e+06
vpa,excepted_endpoints,8728
vpa,exceptions,8
vpa,hold_slack_ns,0.063421
vpa,max_delays_ns,22
vpa,period_ns,7.27
vpa,power_mw,66.778
vpa,setup_slack_ns,0.774619
vpa,synth_cells,33882
vpa,timed_endpoints,27095
vpa,wire_length_um,2.87501e+06
vpa_eco1,bench_mb_cycles,2718
vpa_eco1,cell_area_um2,640431
vpa_eco1,core_area_um2,2.21543e+06
vpa_eco1,die_area_um2,2.24094e+06
vpa_eco1,excepted_endpoints,8786
vpa_eco1,exceptions,8
vpa_eco1,hold_slack_ns,0.063421
vpa_eco1,max_delays_ns,22
vpa_eco1,period_ns,7.27
vpa_eco1,power_mw,66.9303
vpa_eco1,setup_slack_ns,0.774632
vpa_eco1,synth_cells,34087
vpa_eco1,timed_endpoints,27269
vpa_eco1,wire_length_um,2.90995e+06
