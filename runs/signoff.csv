name,figure,value
rsc_top,bench_cycles,16384
rsc_top,bench_pixels_per_cycle,1
rsc_top,cell_area_um2,842783
rsc_top,core_area_um2,6.0737e+06
rsc_top,die_area_um2,6.15855e+06
rsc_top,excepted_endpoints,444
rsc_top,exceptions,19
rsc_top,hold_slack_ns,0.126497
rsc_top,max_delays_ns,8
rsc_top,period_ns,10
rsc_top,power_mw,59.4524
rsc_top,setup_slack_ns,1.11115
rsc_top,synth_cells,43491
rsc_top,timed_endpoints,50221
rsc_top,wire_length_um,3.67091e+06
