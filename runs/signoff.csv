name,figure,value
rld_engine,bench_cycles,9226
rld_engine,bench_records_per_run_x1000,1000
rld_engine,bench_runs_per_kcycle,981
rld_engine,cell_area_um2,351005
rld_engine,core_area_um2,910094
rld_engine,die_area_um2,953040
rld_engine,excepted_endpoints,0
rld_engine,exceptions,4
rld_engine,hold_slack_ns,0.063564
rld_engine,period_ns,8.5
rld_engine,power_mw,17.0089
rld_engine,setup_slack_ns,1.3176
rld_engine,synth_cells,15098
rld_engine,timed_endpoints,15650
rld_engine,wire_length_um,964732
