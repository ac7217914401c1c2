name,figure,value
srch,bench_pass_cycles,268
srch,bench_window_cycles,115271
srch,cell_area_um2,798877
srch,core_area_um2,4.14911e+06
srch,die_area_um2,4.24047e+06
srch,excepted_endpoints,622
srch,exceptions,12
srch,hold_slack_ns,0.089368
srch,max_delays_ns,8.68
srch,period_ns,8.68
srch,power_mw,37.5759
srch,setup_slack_ns,1.25197
srch,synth_cells,36560
srch,timed_endpoints,40867
srch,wire_length_um,2.29825e+06
srch_compact,bench_pass_cycles,268
srch_compact,bench_window_cycles,115271
srch_compact,cell_area_um2,800807
srch_compact,core_area_um2,2.99907e+06
srch_compact,die_area_um2,3.0767e+06
srch_compact,excepted_endpoints,654
srch_compact,exceptions,12
srch_compact,hold_slack_ns,0.067562
srch_compact,max_delays_ns,8.68
srch_compact,period_ns,8.68
srch_compact,power_mw,37.1045
srch_compact,setup_slack_ns,1.38499
srch_compact,synth_cells,36520
srch_compact,timed_endpoints,41059
srch_compact,wire_length_um,2.18185e+06
srch_compact_metal,bench_pass_cycles,268
srch_compact_metal,bench_window_cycles,115271
srch_compact_metal,cell_area_um2,800807
srch_compact_metal,core_area_um2,2.99907e+06
srch_compact_metal,die_area_um2,3.0767e+06
srch_compact_metal,excepted_endpoints,654
srch_compact_metal,exceptions,12
srch_compact_metal,hold_slack_ns,0.067562
srch_compact_metal,max_delays_ns,8.68
srch_compact_metal,period_ns,8.68
srch_compact_metal,power_mw,37.1062
srch_compact_metal,setup_slack_ns,0.508833
srch_compact_metal,synth_cells,36474
srch_compact_metal,timed_endpoints,41059
srch_compact_metal,wire_length_um,2.19514e+06
srch_revb,bench_pass_cycles,268
srch_revb,bench_window_cycles,115271
srch_revb,cell_area_um2,805321
srch_revb,core_area_um2,4.14911e+06
srch_revb,die_area_um2,4.24047e+06
srch_revb,excepted_endpoints,654
srch_revb,exceptions,12
srch_revb,hold_slack_ns,0.089368
srch_revb,max_delays_ns,8.68
srch_revb,period_ns,8.68
srch_revb,power_mw,37.7221
srch_revb,setup_slack_ns,0.429099
srch_revb,synth_cells,36474
srch_revb,timed_endpoints,41059
srch_revb,wire_length_um,2.35135e+06
srch_revb_floor,bench_pass_cycles,268
srch_revb_floor,bench_window_cycles,115271
srch_revb_floor,cell_area_um2,802344
srch_revb_floor,core_area_um2,4.14911e+06
srch_revb_floor,die_area_um2,4.24047e+06
srch_revb_floor,excepted_endpoints,654
srch_revb_floor,exceptions,12
srch_revb_floor,hold_slack_ns,0.089368
srch_revb_floor,max_delays_ns,8.68
srch_revb_floor,period_ns,8.68
srch_revb_floor,power_mw,37.7202
srch_revb_floor,setup_slack_ns,1.25246
srch_revb_floor,synth_cells,36520
srch_revb_floor,timed_endpoints,41059
srch_revb_floor,wire_length_um,2.33498e+06
srch_revb_metal,bench_pass_cycles,268
srch_revb_metal,bench_window_cycles,115271
srch_revb_metal,cell_area_um2,806635
srch_revb_metal,core_area_um2,4.14911e+06
srch_revb_metal,die_area_um2,4.24047e+06
srch_revb_metal,excepted_endpoints,654
srch_revb_metal,exceptions,12
srch_revb_metal,hold_slack_ns,0.089368
srch_revb_metal,max_delays_ns,8.68
srch_revb_metal,period_ns,8.68
srch_revb_metal,power_mw,37.7225
srch_revb_metal,setup_slack_ns,0.367041
srch_revb_metal,synth_cells,36474
srch_revb_metal,timed_endpoints,41059
srch_revb_metal,wire_length_um,2.35327e+06
srch_revb_spare,bench_pass_cycles,268
srch_revb_spare,bench_window_cycles,115271
srch_revb_spare,cell_area_um2,806635
srch_revb_spare,core_area_um2,4.14911e+06
srch_revb_spare,die_area_um2,4.24047e+06
srch_revb_spare,excepted_endpoints,654
srch_revb_spare,exceptions,12
srch_revb_spare,hold_slack_ns,0.089368
srch_revb_spare,max_delays_ns,8.68
srch_revb_spare,period_ns,8.68
srch_revb_spare,power_mw,37.7214
srch_revb_spare,setup_slack_ns,1.23579
srch_revb_spare,synth_cells,36520
srch_revb_spare,timed_endpoints,41059
srch_revb_spare,wire_length_um,2.33947e+06
srch_revc,bench_pass_cycles,268
srch_revc,bench_window_cycles,115271
srch_revc,cell_area_um2,793165
srch_revc,core_area_um2,4.14911e+06
srch_revc,die_area_um2,4.24047e+06
srch_revc,excepted_endpoints,654
srch_revc,exceptions,12
srch_revc,hold_slack_ns,0.035471
srch_revc,max_delays_ns,8.138
srch_revc,period_ns,8.138
srch_revc,power_mw,39.112
srch_revc,setup_slack_ns,0.729494
srch_revc,synth_cells,36704
srch_revc,timed_endpoints,41059
srch_revc,wire_length_um,2.27e+06
srch_revc_metal,bench_pass_cycles,268
srch_revc_metal,bench_window_cycles,115271
srch_revc_metal,cell_area_um2,793165
srch_revc_metal,core_area_um2,4.14911e+06
srch_revc_metal,die_area_um2,4.24047e+06
srch_revc_metal,excepted_endpoints,654
srch_revc_metal,exceptions,12
srch_revc_metal,hold_slack_ns,0.035471
srch_revc_metal,max_delays_ns,8.138
srch_revc_metal,period_ns,8.138
srch_revc_metal,power_mw,39.1189
srch_revc_metal,setup_slack_ns,0.729494
srch_revc_metal,synth_cells,36640
srch_revc_metal,timed_endpoints,41067
srch_revc_metal,wire_length_um,2.27109e+06
