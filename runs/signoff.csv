name,figure,value
tfm_part,bench_frame_cycles,86138
tfm_part,bench_lanes,5
tfm_part,cell_area_um2,302763
tfm_part,core_area_um2,910272
tfm_part,die_area_um2,924899
tfm_part,excepted_endpoints,0
tfm_part,exceptions,2
tfm_part,hold_slack_ns,0.098644
tfm_part,period_ns,8
tfm_part,power_mw,21.4536
tfm_part,setup_slack_ns,0.559877
tfm_part,synth_cells,17739
tfm_part,timed_endpoints,11772
tfm_part,wire_length_um,1.18559e+06
