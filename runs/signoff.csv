name,figure,value
vpa,bench_mb_cycles,2718
vpa,cell_area_um2,660157
vpa,core_area_um2,2.21543e+06
vpa,die_area_um2,2.24094e+06
vpa,excepted_endpoints,8728
vpa,exceptions,8
vpa,hold_slack_ns,0.056393
vpa,max_delays_ns,22
vpa,period_ns,7.27
vpa,power_mw,69.9048
vpa,setup_slack_ns,0.423001
vpa,synth_cells,33882
vpa,timed_endpoints,27095
vpa,wire_length_um,3.0218e+06
