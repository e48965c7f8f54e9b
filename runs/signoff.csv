name,figure,value
andrias_lpm,bench_latency_cycles,12
andrias_lpm,bench_lookup_mlps,962.5
andrias_lpm,bench_update_kups,847.4
andrias_lpm,cell_area_um2,6779.38
andrias_lpm,core_area_um2,104329
andrias_lpm,die_area_um2,107259
andrias_lpm,synth_cells,35153
andrias_lpm,wire_length_um,432411
