name,figure,value
rdc_bank,bench_hit_latency_cycles,10
rdc_bank,bench_idle_end_ns,29598.2
rdc_bank,bench_idle_start_ns,27615.8
rdc_bank,bench_load_end_ns,27414.7
rdc_bank,bench_load_start_ns,8534.7
rdc_bank,bench_lookups_per_kcycle,1000
rdc_bank,cell_area_um2,2255.13
rdc_bank,core_area_um2,9464.64
rdc_bank,die_area_um2,9674.59
rdc_bank,excepted_endpoints,0
rdc_bank,exceptions,4
rdc_bank,hold_slack_ns,0.005945
rdc_bank,period_ns,0.943
rdc_bank,power_mw,26.123
rdc_bank,setup_slack_ns,0.089293
rdc_bank,synth_cells,10881
rdc_bank,timed_endpoints,14706
rdc_bank,wire_length_um,121524
rdc_top,bench_hit_latency_cycles,10
rdc_top,bench_idle_end_ns,29598.2
rdc_top,bench_idle_start_ns,27615.8
rdc_top,bench_load_end_ns,27414.7
rdc_top,bench_load_start_ns,8534.7
rdc_top,bench_lookups_per_kcycle,1000
rdc_top,cell_area_um2,1662.29
rdc_top,core_area_um2,87616.2
rdc_top,die_area_um2,88279.2
rdc_top,excepted_endpoints,166
rdc_top,exceptions,11
rdc_top,hold_slack_ns,0.00068
rdc_top,max_delays_ns,1.193
rdc_top,period_ns,0.943
rdc_top,power_mw,141.557
rdc_top,setup_slack_ns,0.067069
rdc_top,synth_cells,6847
rdc_top,timed_endpoints,10078
rdc_top,wire_length_um,220213
rdc_tracker,bench_hit_latency_cycles,10
rdc_tracker,bench_idle_end_ns,29598.2
rdc_tracker,bench_idle_start_ns,27615.8
rdc_tracker,bench_load_end_ns,27414.7
rdc_tracker,bench_load_start_ns,8534.7
rdc_tracker,bench_lookups_per_kcycle,1000
rdc_tracker,cell_area_um2,5516.26
rdc_tracker,core_area_um2,10741.6
rdc_tracker,die_area_um2,10959.5
rdc_tracker,excepted_endpoints,0
rdc_tracker,exceptions,4
rdc_tracker,hold_slack_ns,0.005829
rdc_tracker,period_ns,0.943
rdc_tracker,power_mw,30.811
rdc_tracker,setup_slack_ns,0.01213
rdc_tracker,synth_cells,33094
rdc_tracker,timed_endpoints,25434
rdc_tracker,wire_length_um,324759
