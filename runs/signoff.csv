name,figure,value
tfm_slice,bench_cycles,64810
tfm_slice,bench_fill_cycles,15844
tfm_slice,bench_row_cycles,256
tfm_slice,cell_area_um2,8295.28
tfm_slice,core_area_um2,30173.4
tfm_slice,die_area_um2,30173.4
tfm_slice,excepted_endpoints,0
tfm_slice,exceptions,2
tfm_slice,hold_slack_ns,0.005685
tfm_slice,period_ns,0.714
tfm_slice,power_mw,131.301
tfm_slice,setup_slack_ns,-0.00966
tfm_slice,synth_cells,45571
tfm_slice,timed_endpoints,37608
tfm_slice,wire_length_um,453494
