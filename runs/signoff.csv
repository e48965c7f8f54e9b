name,figure,value
andrias_lpm,bench_latency_cycles,12
andrias_lpm,bench_lookup_mlps,962.5
andrias_lpm,bench_update_kups,847.4
andrias_lpm,cell_area_um2,7087.41
andrias_lpm,core_area_um2,104329
andrias_lpm,die_area_um2,107259
andrias_lpm,excepted_endpoints,8310
andrias_lpm,exceptions,15
andrias_lpm,hold_slack_ns,0.009846
andrias_lpm,max_delays_ns,0.909
andrias_lpm,period_ns,0.909
andrias_lpm,power_mw,163.995
andrias_lpm,setup_slack_ns,0.013073
andrias_lpm,synth_cells,35153
andrias_lpm,timed_endpoints,28540
andrias_lpm,wire_length_um,434732
andrias_lpm_eco1,bench_latency_cycles,12
andrias_lpm_eco1,bench_lookup_error_set_edges_max,4
andrias_lpm_eco1,bench_lookup_mlps,962.5
andrias_lpm_eco1,bench_update_kups,847.4
andrias_lpm_eco1,cell_area_um2,7127.8
andrias_lpm_eco1,core_area_um2,104329
andrias_lpm_eco1,die_area_um2,107259
andrias_lpm_eco1,excepted_endpoints,8323
andrias_lpm_eco1,exceptions,15
andrias_lpm_eco1,hold_slack_ns,0.009491
andrias_lpm_eco1,max_delays_ns,0.909
andrias_lpm_eco1,period_ns,0.909
andrias_lpm_eco1,power_mw,164.016
andrias_lpm_eco1,setup_slack_ns,0.011509
andrias_lpm_eco1,synth_cells,35293
andrias_lpm_eco1,timed_endpoints,28570
andrias_lpm_eco1,wire_length_um,439278
andrias_lpm_eco2,bench_latency_cycles,12
andrias_lpm_eco2,bench_lookup_error_set_edges_max,4
andrias_lpm_eco2,bench_lookup_mlps,962.5
andrias_lpm_eco2,bench_update_kups,847.4
andrias_lpm_eco2,cell_area_um2,7159.26
andrias_lpm_eco2,core_area_um2,104329
andrias_lpm_eco2,die_area_um2,107259
andrias_lpm_eco2,excepted_endpoints,8323
andrias_lpm_eco2,exceptions,15
andrias_lpm_eco2,hold_slack_ns,0.009243
andrias_lpm_eco2,max_delays_ns,0.909
andrias_lpm_eco2,period_ns,0.909
andrias_lpm_eco2,power_mw,164.016
andrias_lpm_eco2,setup_slack_ns,0.012947
andrias_lpm_eco2,synth_cells,35186
andrias_lpm_eco2,timed_endpoints,28570
andrias_lpm_eco2,wire_length_um,441910
