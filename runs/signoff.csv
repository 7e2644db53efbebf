name,figure,value
tfm_part,bench_frame_cycles,86138
tfm_part,bench_lanes,5
tfm_part,cell_area_um2,303005
tfm_part,core_area_um2,915873
tfm_part,die_area_um2,930613
tfm_part,excepted_endpoints,0
tfm_part,exceptions,2
tfm_part,hold_slack_ns,0.090501
tfm_part,period_ns,8
tfm_part,power_mw,22.8422
tfm_part,setup_slack_ns,0.453722
tfm_part,synth_cells,17739
tfm_part,timed_endpoints,11772
tfm_part,wire_length_um,1.17558e+06
