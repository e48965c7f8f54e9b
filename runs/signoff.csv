name,figure,value
andrias_lpm,bench_latency_cycles,12
andrias_lpm,bench_lookup_mlps,962.5
andrias_lpm,bench_update_kups,847.4
andrias_lpm,cell_area_um2,7087.27
andrias_lpm,core_area_um2,104329
andrias_lpm,die_area_um2,107259
andrias_lpm,excepted_endpoints,8310
andrias_lpm,exceptions,15
andrias_lpm,hold_slack_ns,0.009727
andrias_lpm,max_delays_ns,0.909
andrias_lpm,period_ns,0.909
andrias_lpm,power_mw,163.993
andrias_lpm,setup_slack_ns,0.013721
andrias_lpm,synth_cells,35153
andrias_lpm,timed_endpoints,28540
andrias_lpm,wire_length_um,434712
andrias_lpm_eco1,bench_latency_cycles,12
andrias_lpm_eco1,bench_lookup_error_set_edges_max,4
andrias_lpm_eco1,bench_lookup_mlps,962.5
andrias_lpm_eco1,bench_update_kups,847.4
andrias_lpm_eco1,cell_area_um2,7127.65
andrias_lpm_eco1,core_area_um2,104329
andrias_lpm_eco1,die_area_um2,107259
andrias_lpm_eco1,excepted_endpoints,8323
andrias_lpm_eco1,exceptions,15
andrias_lpm_eco1,hold_slack_ns,0.009145
andrias_lpm_eco1,max_delays_ns,0.909
andrias_lpm_eco1,period_ns,0.909
andrias_lpm_eco1,power_mw,164.015
andrias_lpm_eco1,setup_slack_ns,0.011826
andrias_lpm_eco1,synth_cells,35293
andrias_lpm_eco1,timed_endpoints,28570
andrias_lpm_eco1,wire_length_um,439289
