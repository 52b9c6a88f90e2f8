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
