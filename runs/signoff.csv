name,figure,value
tfm_slice,bench_cycles,64811
tfm_slice,bench_fill_cycles,15845
tfm_slice,bench_row_cycles,256
tfm_slice,cell_area_um2,7898.18
tfm_slice,core_area_um2,30173.4
tfm_slice,die_area_um2,30173.4
tfm_slice,excepted_endpoints,0
tfm_slice,exceptions,2
tfm_slice,hold_slack_ns,0.008352
tfm_slice,period_ns,0.714
tfm_slice,power_mw,131.248
tfm_slice,setup_slack_ns,0.00776
tfm_slice,synth_cells,45571
tfm_slice,timed_endpoints,37608
tfm_slice,wire_length_um,440392
tfm_top,bench_cycles,64811
tfm_top,bench_fill_cycles,15845
tfm_top,bench_row_cycles,256
tfm_top,cell_area_um2,5979.48
tfm_top,core_area_um2,319360
tfm_top,die_area_um2,319360
tfm_top,excepted_endpoints,370
tfm_top,exceptions,15
tfm_top,hold_slack_ns,0.004224
tfm_top,max_delays_ns,0.714
tfm_top,period_ns,0.714
tfm_top,power_mw,1069.51
tfm_top,setup_slack_ns,0.028321
tfm_top,synth_cells,21044
tfm_top,timed_endpoints,34536
tfm_top,wire_length_um,1.11166e+06
