name,figure,value
srch,bench_pass_cycles,268
srch,bench_window_cycles,115271
srch,cell_area_um2,788504
srch,core_area_um2,4.14911e+06
srch,die_area_um2,4.24047e+06
srch,excepted_endpoints,638
srch,exceptions,12
srch,hold_slack_ns,0.066371
srch,max_delays_ns,8.68
srch,period_ns,8.68
srch,power_mw,38.0079
srch,setup_slack_ns,1.20819
srch,synth_cells,36571
srch,timed_endpoints,40883
srch,wire_length_um,2.24529e+06
