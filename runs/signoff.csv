name,figure,value
rsi_bank,bench_cycles_per_sketch,1.64
rsi_bank,cell_area_um2,5512.19
rsi_bank,core_area_um2,17392.4
rsi_bank,die_area_um2,17968.2
rsi_bank,excepted_endpoints,0
rsi_bank,exceptions,1
rsi_bank,hold_slack_ns,0.007457
rsi_bank,period_ns,1
rsi_bank,power_mw,30.6312
rsi_bank,setup_slack_ns,0.010208
rsi_bank,synth_cells,26573
rsi_bank,timed_endpoints,34995
rsi_bank,wire_length_um,439149
rsi_index,bench_cycles_per_sketch,1.64
rsi_index,cell_area_um2,5756.83
rsi_index,core_area_um2,182892
rsi_index,die_area_um2,182892
rsi_index,excepted_endpoints,7118
rsi_index,exceptions,16
rsi_index,hold_slack_ns,0.003069
rsi_index,max_delays_ns,8.5
rsi_index,period_ns,1
rsi_index,power_mw,264.252
rsi_index,setup_slack_ns,0.002224
rsi_index,synth_cells,31481
rsi_index,timed_endpoints,30784
rsi_index,wire_length_um,659882
rsi_index-eco,bench_cycles_per_sketch,1.64
rsi_index-eco,cell_area_um2,5759.3
rsi_index-eco,core_area_um2,182892
rsi_index-eco,die_area_um2,182892
rsi_index-eco,excepted_endpoints,7118
rsi_index-eco,exceptions,16
rsi_index-eco,hold_slack_ns,0.003069
rsi_index-eco,max_delays_ns,8.5
rsi_index-eco,period_ns,1
rsi_index-eco,power_mw,264.284
rsi_index-eco,revision_cells,42
rsi_index-eco,setup_slack_ns,0.00238
rsi_index-eco,synth_cells,31481
rsi_index-eco,timed_endpoints,30784
rsi_index-eco,wire_length_um,669911
