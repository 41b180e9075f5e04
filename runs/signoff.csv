name,figure,value
tfm_slice,bench_cycles,64811
tfm_slice,bench_fill_cycles,15845
tfm_slice,bench_row_cycles,256
tfm_slice,cell_area_um2,7791.97
tfm_slice,core_area_um2,30173.4
tfm_slice,die_area_um2,30173.4
tfm_slice,excepted_endpoints,0
tfm_slice,exceptions,2
tfm_slice,hold_slack_ns,0.006336
tfm_slice,period_ns,0.714
tfm_slice,power_mw,130.888
tfm_slice,setup_slack_ns,0.003899
tfm_slice,synth_cells,45571
tfm_slice,timed_endpoints,37608
tfm_slice,wire_length_um,438552
tfm_top,bench_cycles,64811
tfm_top,bench_fill_cycles,15845
tfm_top,bench_row_cycles,256
tfm_top,cell_area_um2,6042.2
tfm_top,core_area_um2,319360
tfm_top,die_area_um2,319360
tfm_top,excepted_endpoints,370
tfm_top,exceptions,15
tfm_top,hold_slack_ns,0.005409
tfm_top,max_delays_ns,0.714
tfm_top,period_ns,0.714
tfm_top,power_mw,1066.66
tfm_top,setup_slack_ns,0.015315
tfm_top,synth_cells,21287
tfm_top,timed_endpoints,34520
tfm_top,wire_length_um,1.1121e+06
tfm_top_eco,bench_cycles,64811
tfm_top_eco,bench_fill_cycles,15845
tfm_top_eco,bench_row_cycles,256
tfm_top_eco,cell_area_um2,6044.36
tfm_top_eco,core_area_um2,319360
tfm_top_eco,die_area_um2,319360
tfm_top_eco,excepted_endpoints,370
tfm_top_eco,exceptions,15
tfm_top_eco,hold_slack_ns,0.005409
tfm_top_eco,max_delays_ns,0.714
tfm_top_eco,period_ns,0.714
tfm_top_eco,power_mw,1066.66
tfm_top_eco,setup_slack_ns,0.015462
tfm_top_eco,synth_cells,21313
tfm_top_eco,timed_endpoints,34524
tfm_top_eco,wire_length_um,1.11225e+06
