name,figure,value
rld_engine,bench_cycles,9226
rld_engine,bench_records_per_run_x1000,1000
rld_engine,bench_runs_per_kcycle,981
rld_engine,cell_area_um2,353334
rld_engine,core_area_um2,910094
rld_engine,die_area_um2,953040
rld_engine,excepted_endpoints,0
rld_engine,exceptions,4
rld_engine,hold_slack_ns,0.141018
rld_engine,period_ns,8.5
rld_engine,power_mw,10.6299
rld_engine,setup_slack_ns,1.15465
rld_engine,synth_cells,8916
rld_engine,timed_endpoints,18580
rld_engine,wire_length_um,871585
rld_engine_143,bench_cycles,9226
rld_engine_143,bench_records_per_run_x1000,1000
rld_engine_143,bench_runs_per_kcycle,981
rld_engine_143,cell_area_um2,353334
rld_engine_143,core_area_um2,910094
rld_engine_143,die_area_um2,953040
rld_engine_143,excepted_endpoints,0
rld_engine_143,exceptions,4
rld_engine_143,hold_slack_ns,0.141018
rld_engine_143,period_ns,7
rld_engine_143,power_mw,12.9067
rld_engine_143,setup_slack_ns,0.654656
rld_engine_143,synth_cells,8916
rld_engine_143,timed_endpoints,18580
rld_engine_143,wire_length_um,871585
rld_engine_2k,bench_cycles,13837
rld_engine_2k,bench_records_per_run_x1000,1000
rld_engine_2k,bench_runs_per_kcycle,990
rld_engine_2k,cell_area_um2,383620
rld_engine_2k,core_area_um2,1.00745e+06
rld_engine_2k,die_area_um2,1.05222e+06
rld_engine_2k,excepted_endpoints,0
rld_engine_2k,exceptions,4
rld_engine_2k,hold_slack_ns,0.144393
rld_engine_2k,period_ns,8.5
rld_engine_2k,power_mw,11.8811
rld_engine_2k,setup_slack_ns,1.21374
rld_engine_2k,synth_cells,10090
rld_engine_2k,timed_endpoints,20466
rld_engine_2k,wire_length_um,967218
rld_slice,bench_cycles,9226
rld_slice,bench_records_per_run_x1000,1000
rld_slice,bench_runs_per_kcycle,981
rld_slice,cell_area_um2,600410
rld_slice,core_area_um2,6.58552e+06
rld_slice,die_area_um2,6.79916e+06
rld_slice,excepted_endpoints,11278
rld_slice,exceptions,6
rld_slice,hold_slack_ns,0.070509
rld_slice,max_delays_ns,24
rld_slice,period_ns,8.5
rld_slice,power_mw,66.9937
rld_slice,setup_slack_ns,1.26459
rld_slice,synth_cells,16022
rld_slice,timed_endpoints,39315
rld_slice,wire_length_um,3.19761e+06
rld_slice_143,bench_cycles,9226
rld_slice_143,bench_records_per_run_x1000,1000
rld_slice_143,bench_runs_per_kcycle,981
rld_slice_143,cell_area_um2,600410
rld_slice_143,core_area_um2,6.58552e+06
rld_slice_143,die_area_um2,6.79916e+06
rld_slice_143,excepted_endpoints,11278
rld_slice_143,exceptions,6
rld_slice_143,hold_slack_ns,0.070509
rld_slice_143,max_delays_ns,23.5
rld_slice_143,period_ns,7
rld_slice_143,power_mw,81.3432
rld_slice_143,setup_slack_ns,0.473494
rld_slice_143,synth_cells,16022
rld_slice_143,timed_endpoints,39315
rld_slice_143,wire_length_um,3.19761e+06
rld_slice_2k,bench_cycles,13837
rld_slice_2k,bench_records_per_run_x1000,1000
rld_slice_2k,bench_runs_per_kcycle,990
rld_slice_2k,cell_area_um2,604767
rld_slice_2k,core_area_um2,8.7761e+06
rld_slice_2k,die_area_um2,9.02355e+06
rld_slice_2k,excepted_endpoints,11322
rld_slice_2k,exceptions,6
rld_slice_2k,hold_slack_ns,0.120552
rld_slice_2k,max_delays_ns,24
rld_slice_2k,period_ns,8.5
rld_slice_2k,power_mw,71.5148
rld_slice_2k,setup_slack_ns,1.10022
rld_slice_2k,synth_cells,16122
rld_slice_2k,timed_endpoints,39427
rld_slice_2k,wire_length_um,3.70517e+06
rld_slice_eco,bench_cycles,9226
rld_slice_eco,bench_records_per_run_x1000,1000
rld_slice_eco,bench_runs_per_kcycle,981
rld_slice_eco,cell_area_um2,563157
rld_slice_eco,core_area_um2,6.58552e+06
rld_slice_eco,die_area_um2,6.79916e+06
rld_slice_eco,excepted_endpoints,11278
rld_slice_eco,exceptions,6
rld_slice_eco,hold_slack_ns,0.082119
rld_slice_eco,max_delays_ns,24
rld_slice_eco,period_ns,8.5
rld_slice_eco,power_mw,96.3157
rld_slice_eco,setup_slack_ns,0.770536
rld_slice_eco,synth_cells,18595
rld_slice_eco,timed_endpoints,35735
rld_slice_eco,wire_length_um,3.12828e+06
