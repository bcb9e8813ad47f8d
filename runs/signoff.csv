name,figure,value
rsc_top,bench_cycles,16384
rsc_top,bench_pixels_per_cycle,1
rsc_top,cell_area_um2,791730
rsc_top,core_area_um2,5.91004e+06
rsc_top,die_area_um2,5.99373e+06
rsc_top,excepted_endpoints,444
rsc_top,exceptions,19
rsc_top,hold_slack_ns,0.06898
rsc_top,max_delays_ns,8
rsc_top,period_ns,10
rsc_top,power_mw,29.9557
rsc_top,setup_slack_ns,1.07093
rsc_top,synth_cells,38068
rsc_top,timed_endpoints,45903
rsc_top,wire_length_um,3.97221e+06
rsc_top_120,bench_cycles,16384
rsc_top_120,bench_pixels_per_cycle,1
rsc_top_120,cell_area_um2,791730
rsc_top_120,core_area_um2,5.91004e+06
rsc_top_120,die_area_um2,5.99373e+06
rsc_top_120,excepted_endpoints,444
rsc_top_120,exceptions,19
rsc_top_120,hold_slack_ns,0.06898
rsc_top_120,max_delays_ns,8
rsc_top_120,period_ns,8.333
rsc_top_120,power_mw,35.9256
rsc_top_120,setup_slack_ns,0.217926
rsc_top_120,synth_cells,38068
rsc_top_120,timed_endpoints,45903
rsc_top_120,wire_length_um,3.97221e+06
