name,figure,value
vpa,bench_mb_cycles,2718
vpa,cell_area_um2,660719
vpa,core_area_um2,2.21543e+06
vpa,die_area_um2,2.24094e+06
vpa,excepted_endpoints,8812
vpa,exceptions,8
vpa,hold_slack_ns,0.118866
vpa,max_delays_ns,22
vpa,period_ns,7.27
vpa,power_mw,48.6514
vpa,setup_slack_ns,0.304369
vpa,synth_cells,34227
vpa,timed_endpoints,27437
vpa,wire_length_um,2.84525e+06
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
