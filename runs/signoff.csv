name,figure,value
bomet_tfm,bench_frame_cycles,86138
bomet_tfm,bench_lanes,5
bomet_tfm,cell_area_um2,1.08095e+06
bomet_tfm,core_area_um2,6.55901e+06
bomet_tfm,die_area_um2,6.60521e+06
bomet_tfm,excepted_endpoints,8
bomet_tfm,exceptions,6
bomet_tfm,frame_cycles_margin,690.8
bomet_tfm,hold_slack_ns,0.047233
bomet_tfm,max_delays_ns,4
bomet_tfm,period_ns,8
bomet_tfm,power_mw,173.235
bomet_tfm,setup_slack_ns,0.00704
bomet_tfm,synth_cells,60536
bomet_tfm,timed_endpoints,38778
bomet_tfm,wire_length_um,4.77551e+06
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
