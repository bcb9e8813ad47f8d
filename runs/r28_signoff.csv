name,figure,value
rsc_top,bench_cycles,16384
rsc_top,bench_pixels_per_cycle,1
rsc_top,cell_area_um2,862638
rsc_top,core_area_um2,6.0737e+06
rsc_top,die_area_um2,6.15855e+06
rsc_top,excepted_endpoints,444
rsc_top,exceptions,19
rsc_top,hold_slack_ns,0.137737
rsc_top,max_delays_ns,8
rsc_top,period_ns,10
rsc_top,power_mw,30.5327
rsc_top,setup_slack_ns,0.242529
rsc_top,synth_cells,39038
rsc_top,timed_endpoints,49281
rsc_top,wire_length_um,4.22336e+06
