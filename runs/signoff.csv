name,figure,value
rld_engine,bench_cycles,9228
rld_engine,bench_records_per_run_x1000,1000
rld_engine,bench_runs_per_kcycle,981
rld_engine,cell_area_um2,355561
rld_engine,core_area_um2,910094
rld_engine,die_area_um2,953040
rld_engine,excepted_endpoints,0
rld_engine,exceptions,4
rld_engine,hold_slack_ns,0.144309
rld_engine,period_ns,8.5
rld_engine,power_mw,10.5087
rld_engine,setup_slack_ns,1.18206
rld_engine,synth_cells,8916
rld_engine,timed_endpoints,18472
rld_engine,wire_length_um,894300
rld_engine_143,bench_cycles,9228
rld_engine_143,bench_records_per_run_x1000,1000
rld_engine_143,bench_runs_per_kcycle,981
rld_engine_143,cell_area_um2,355561
rld_engine_143,core_area_um2,910094
rld_engine_143,die_area_um2,953040
rld_engine_143,excepted_endpoints,0
rld_engine_143,exceptions,4
rld_engine_143,hold_slack_ns,0.144309
rld_engine_143,period_ns,7
rld_engine_143,power_mw,12.7596
rld_engine_143,setup_slack_ns,0.682062
rld_engine_143,synth_cells,8916
rld_engine_143,timed_endpoints,18472
rld_engine_143,wire_length_um,894300
rld_engine_2k,bench_cycles,13839
rld_engine_2k,bench_records_per_run_x1000,1000
rld_engine_2k,bench_runs_per_kcycle,990
rld_engine_2k,cell_area_um2,386917
rld_engine_2k,core_area_um2,1.00745e+06
rld_engine_2k,die_area_um2,1.05222e+06
rld_engine_2k,excepted_endpoints,0
rld_engine_2k,exceptions,4
rld_engine_2k,hold_slack_ns,0.145948
rld_engine_2k,period_ns,8.5
rld_engine_2k,power_mw,12.1067
rld_engine_2k,setup_slack_ns,1.10508
rld_engine_2k,synth_cells,10090
rld_engine_2k,timed_endpoints,20544
rld_engine_2k,wire_length_um,975363
rld_slice,bench_cycles,9228
rld_slice,bench_records_per_run_x1000,1000
rld_slice,bench_runs_per_kcycle,981
rld_slice,cell_area_um2,610226
rld_slice,core_area_um2,6.58552e+06
rld_slice,die_area_um2,6.79916e+06
rld_slice,excepted_endpoints,11148
rld_slice,exceptions,6
rld_slice,hold_slack_ns,0.08367
rld_slice,max_delays_ns,24
rld_slice,period_ns,8.5
rld_slice,power_mw,65.8895
rld_slice,setup_slack_ns,0.994673
rld_slice,synth_cells,16015
rld_slice,timed_endpoints,39284
rld_slice,wire_length_um,3.18322e+06
rld_slice_143,bench_cycles,9228
rld_slice_143,bench_records_per_run_x1000,1000
rld_slice_143,bench_runs_per_kcycle,981
rld_slice_143,cell_area_um2,610226
rld_slice_143,core_area_um2,6.58552e+06
rld_slice_143,die_area_um2,6.79916e+06
rld_slice_143,excepted_endpoints,11148
rld_slice_143,exceptions,6
rld_slice_143,hold_slack_ns,0.08367
rld_slice_143,max_delays_ns,23.5
rld_slice_143,period_ns,7
rld_slice_143,power_mw,80.0024
rld_slice_143,setup_slack_ns,0.382111
rld_slice_143,synth_cells,16015
rld_slice_143,timed_endpoints,39284
rld_slice_143,wire_length_um,3.18322e+06
rld_slice_2k,bench_cycles,13839
rld_slice_2k,bench_records_per_run_x1000,1000
rld_slice_2k,bench_runs_per_kcycle,990
rld_slice_2k,cell_area_um2,618190
rld_slice_2k,core_area_um2,8.7761e+06
rld_slice_2k,die_area_um2,9.02355e+06
rld_slice_2k,excepted_endpoints,11192
rld_slice_2k,exceptions,6
rld_slice_2k,hold_slack_ns,0.089162
rld_slice_2k,max_delays_ns,24
rld_slice_2k,period_ns,8.5
rld_slice_2k,power_mw,74.4733
rld_slice_2k,setup_slack_ns,1.14932
rld_slice_2k,synth_cells,16074
rld_slice_2k,timed_endpoints,39458
rld_slice_2k,wire_length_um,3.85104e+06
rld_slice_2k_eco,bench_cycles,13837
rld_slice_2k_eco,bench_records_per_run_x1000,1000
rld_slice_2k_eco,bench_runs_per_kcycle,990
rld_slice_2k_eco,cell_area_um2,623952
rld_slice_2k_eco,core_area_um2,8.7761e+06
rld_slice_2k_eco,die_area_um2,9.02355e+06
rld_slice_2k_eco,excepted_endpoints,11324
rld_slice_2k_eco,exceptions,6
rld_slice_2k_eco,hold_slack_ns,0.10547
rld_slice_2k_eco,max_delays_ns,24
rld_slice_2k_eco,period_ns,8.5
rld_slice_2k_eco,power_mw,76.5335
rld_slice_2k_eco,setup_slack_ns,1.12004
rld_slice_2k_eco,synth_cells,16156
rld_slice_2k_eco,timed_endpoints,39561
rld_slice_2k_eco,wire_length_um,3.82129e+06
rld_slice_eco,bench_cycles,9226
rld_slice_eco,bench_records_per_run_x1000,1000
rld_slice_eco,bench_runs_per_kcycle,981
rld_slice_eco,cell_area_um2,605712
rld_slice_eco,core_area_um2,6.58552e+06
rld_slice_eco,die_area_um2,6.79916e+06
rld_slice_eco,excepted_endpoints,11280
rld_slice_eco,exceptions,6
rld_slice_eco,hold_slack_ns,0.099993
rld_slice_eco,max_delays_ns,24
rld_slice_eco,period_ns,8.5
rld_slice_eco,power_mw,63.5242
rld_slice_eco,setup_slack_ns,1.36484
rld_slice_eco,synth_cells,16089
rld_slice_eco,timed_endpoints,39399
rld_slice_eco,wire_length_um,3.24081e+06
rld_slice_eco_143,bench_cycles,9226
rld_slice_eco_143,bench_records_per_run_x1000,1000
rld_slice_eco_143,bench_runs_per_kcycle,981
rld_slice_eco_143,cell_area_um2,605712
rld_slice_eco_143,core_area_um2,6.58552e+06
rld_slice_eco_143,die_area_um2,6.79916e+06
rld_slice_eco_143,excepted_endpoints,11280
rld_slice_eco_143,exceptions,6
rld_slice_eco_143,hold_slack_ns,0.099993
rld_slice_eco_143,max_delays_ns,23.5
rld_slice_eco_143,period_ns,7
rld_slice_eco_143,power_mw,77.1303
rld_slice_eco_143,setup_slack_ns,0.465561
rld_slice_eco_143,synth_cells,16089
rld_slice_eco_143,timed_endpoints,39399
rld_slice_eco_143,wire_length_um,3.24081e+06
