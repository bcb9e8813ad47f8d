name,figure,value
rsc_top_eco,bench_cycles,16384
rsc_top_eco,bench_pixels_per_cycle,1
rsc_top_eco,cell_area_um2,871886
rsc_top_eco,core_area_um2,6.0737e+06
rsc_top_eco,die_area_um2,6.15855e+06
rsc_top_eco,excepted_endpoints,444
rsc_top_eco,exceptions,19
rsc_top_eco,hold_slack_ns,0.106172
rsc_top_eco,max_delays_ns,8
rsc_top_eco,period_ns,10
rsc_top_eco,power_mw,63.3786
rsc_top_eco,setup_slack_ns,1.06359
rsc_top_eco,synth_cells,43482
rsc_top_eco,timed_endpoints,50249
rsc_top_eco,wire_length_um,4.57057e+06
