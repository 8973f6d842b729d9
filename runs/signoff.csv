name,figure,value
sdm_slice,bench_dfb_latency_cycles,2
sdm_slice,bench_latency_cycles,14
sdm_slice,bench_symbols_per_cycle,2
sdm_slice,cell_area_um2,7807.85
sdm_slice,core_area_um2,141490
sdm_slice,die_area_um2,141490
sdm_slice,excepted_endpoints,32
sdm_slice,exceptions,3
sdm_slice,hold_slack_ns,0.005466
sdm_slice,period_ns,0.889
sdm_slice,power_mw,226.926
sdm_slice,setup_slack_ns,0.070744
sdm_slice,synth_cells,29748
sdm_slice,timed_endpoints,40796
sdm_slice,wire_length_um,1.56815e+06
sdm_slice_1250,bench_dfb_latency_cycles,2
sdm_slice_1250,bench_latency_cycles,14
sdm_slice_1250,bench_symbols_per_cycle,2
sdm_slice_1250,cell_area_um2,7641.6
sdm_slice_1250,core_area_um2,141490
sdm_slice_1250,die_area_um2,141490
sdm_slice_1250,excepted_endpoints,32
sdm_slice_1250,exceptions,3
sdm_slice_1250,hold_slack_ns,0.004355
sdm_slice_1250,period_ns,0.8
sdm_slice_1250,power_mw,256.43
sdm_slice_1250,setup_slack_ns,0.000306
sdm_slice_1250,synth_cells,29998
sdm_slice_1250,timed_endpoints,40796
sdm_slice_1250,wire_length_um,1.55511e+06
sdm_slice_1250_si,bench_dfb_latency_cycles,2
sdm_slice_1250_si,bench_latency_cycles,14
sdm_slice_1250_si,bench_symbols_per_cycle,2
sdm_slice_1250_si,cell_area_um2,7662.53
sdm_slice_1250_si,core_area_um2,141490
sdm_slice_1250_si,die_area_um2,141490
sdm_slice_1250_si,excepted_endpoints,32
sdm_slice_1250_si,exceptions,3
sdm_slice_1250_si,hold_slack_ns,0.006247
sdm_slice_1250_si,period_ns,0.8
sdm_slice_1250_si,power_mw,256.512
sdm_slice_1250_si,setup_slack_ns,0.000311
sdm_slice_1250_si,synth_cells,29998
sdm_slice_1250_si,timed_endpoints,40796
sdm_slice_1250_si,wire_length_um,1.55529e+06
sdm_slice_eco,bench_dfb_latency_cycles,2
sdm_slice_eco,bench_latency_cycles,14
sdm_slice_eco,bench_symbols_per_cycle,2
sdm_slice_eco,cell_area_um2,7804.54
sdm_slice_eco,core_area_um2,141490
sdm_slice_eco,die_area_um2,141490
sdm_slice_eco,excepted_endpoints,32
sdm_slice_eco,exceptions,3
sdm_slice_eco,hold_slack_ns,0.005393
sdm_slice_eco,period_ns,0.889
sdm_slice_eco,power_mw,226.923
sdm_slice_eco,setup_slack_ns,0.070739
sdm_slice_eco,synth_cells,29748
sdm_slice_eco,timed_endpoints,40796
sdm_slice_eco,wire_length_um,1.56802e+06
sdm_tile,bench_dfb_latency_cycles,2
sdm_tile,bench_latency_cycles,14
sdm_tile,bench_symbols_per_cycle,2
sdm_tile,cell_area_um2,2883.59
sdm_tile,core_area_um2,4852.34
sdm_tile,die_area_um2,5009.69
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.007662
sdm_tile,period_ns,0.889
sdm_tile,power_mw,8.61151
sdm_tile,setup_slack_ns,0.050729
sdm_tile,synth_cells,18467
sdm_tile,timed_endpoints,9652
sdm_tile,wire_length_um,147427
sdm_tile_1250,bench_dfb_latency_cycles,2
sdm_tile_1250,bench_latency_cycles,14
sdm_tile_1250,bench_symbols_per_cycle,2
sdm_tile_1250,cell_area_um2,2967.02
sdm_tile_1250,core_area_um2,4852.34
sdm_tile_1250,die_area_um2,5009.69
sdm_tile_1250,excepted_endpoints,0
sdm_tile_1250,exceptions,2
sdm_tile_1250,hold_slack_ns,0.007944
sdm_tile_1250,period_ns,0.8
sdm_tile_1250,power_mw,9.87218
sdm_tile_1250,setup_slack_ns,0.044684
sdm_tile_1250,synth_cells,18467
sdm_tile_1250,timed_endpoints,9652
sdm_tile_1250,wire_length_um,144476
sdm_tile_1250_si,bench_dfb_latency_cycles,2
sdm_tile_1250_si,bench_latency_cycles,14
sdm_tile_1250_si,bench_symbols_per_cycle,2
sdm_tile_1250_si,cell_area_um2,2967.02
sdm_tile_1250_si,core_area_um2,4852.34
sdm_tile_1250_si,die_area_um2,5009.69
sdm_tile_1250_si,excepted_endpoints,0
sdm_tile_1250_si,exceptions,2
sdm_tile_1250_si,hold_slack_ns,0.007944
sdm_tile_1250_si,period_ns,0.8
sdm_tile_1250_si,power_mw,9.87218
sdm_tile_1250_si,setup_slack_ns,0.044684
sdm_tile_1250_si,synth_cells,18467
sdm_tile_1250_si,timed_endpoints,9652
sdm_tile_1250_si,wire_length_um,144476
