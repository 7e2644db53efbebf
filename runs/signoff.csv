name,figure,value
bomet_tfm,bench_frame_cycles,86138
bomet_tfm,bench_lanes,5
bomet_tfm,cell_area_um2,1.07611e+06
bomet_tfm,core_area_um2,6.90063e+06
bomet_tfm,die_area_um2,6.9477e+06
bomet_tfm,die_aspect_ratio,1.31286
bomet_tfm,excepted_endpoints,12
bomet_tfm,exceptions,6
bomet_tfm,frame_cycles_margin,690.8
bomet_tfm,hold_slack_ns,0.061366
bomet_tfm,max_delays_ns,4
bomet_tfm,period_ns,8
bomet_tfm,power_mw,175.697
bomet_tfm,setup_slack_ns,0.117473
bomet_tfm,synth_cells,60990
bomet_tfm,timed_endpoints,38945
bomet_tfm,wire_length_um,4.77136e+06
bomet_tfm_2k,bench_frame_cycles,138615
bomet_tfm_2k,bench_lanes,5
bomet_tfm_2k,cell_area_um2,1.05532e+06
bomet_tfm_2k,core_area_um2,7.60069e+06
bomet_tfm_2k,die_area_um2,7.64903e+06
bomet_tfm_2k,die_aspect_ratio,1.31727
bomet_tfm_2k,excepted_endpoints,8
bomet_tfm_2k,exceptions,6
bomet_tfm_2k,frame_cycles_margin,642.6
bomet_tfm_2k,hold_slack_ns,0.078132
bomet_tfm_2k,max_delays_ns,4
bomet_tfm_2k,period_ns,8
bomet_tfm_2k,power_mw,128.941
bomet_tfm_2k,setup_slack_ns,0.149466
bomet_tfm_2k,synth_cells,53260
bomet_tfm_2k,timed_endpoints,41479
bomet_tfm_2k,wire_length_um,4.53193e+06
bomet_tfm_eco,bench_frame_cycles,86138
bomet_tfm_eco,bench_lanes,5
bomet_tfm_eco,cell_area_um2,1.077e+06
bomet_tfm_eco,core_area_um2,6.90063e+06
bomet_tfm_eco,die_area_um2,6.9477e+06
bomet_tfm_eco,die_aspect_ratio,1.31286
bomet_tfm_eco,excepted_endpoints,12
bomet_tfm_eco,exceptions,6
bomet_tfm_eco,frame_cycles_margin,690.8
bomet_tfm_eco,hold_slack_ns,0.061366
bomet_tfm_eco,max_delays_ns,4
bomet_tfm_eco,period_ns,8
bomet_tfm_eco,power_mw,175.594
bomet_tfm_eco,setup_slack_ns,0.080972
bomet_tfm_eco,synth_cells,61184
bomet_tfm_eco,timed_endpoints,38950
bomet_tfm_eco,wire_length_um,4.77973e+06
bomet_tfm_metal,bench_frame_cycles,86138
bomet_tfm_metal,bench_lanes,5
bomet_tfm_metal,cell_area_um2,1.08776e+06
bomet_tfm_metal,core_area_um2,6.90063e+06
bomet_tfm_metal,die_area_um2,6.9477e+06
bomet_tfm_metal,die_aspect_ratio,1.31286
bomet_tfm_metal,excepted_endpoints,12
bomet_tfm_metal,exceptions,6
bomet_tfm_metal,frame_cycles_margin,690.8
bomet_tfm_metal,hold_slack_ns,0.063236
bomet_tfm_metal,max_delays_ns,4
bomet_tfm_metal,period_ns,8
bomet_tfm_metal,power_mw,175.622
bomet_tfm_metal,setup_slack_ns,0.075567
bomet_tfm_metal,synth_cells,61236
bomet_tfm_metal,timed_endpoints,38955
bomet_tfm_metal,wire_length_um,4.79279e+06
bomet_tfm_power,bench_frame_cycles,86138
bomet_tfm_power,bench_lanes,5
bomet_tfm_power,cell_area_um2,1.05847e+06
bomet_tfm_power,core_area_um2,6.90063e+06
bomet_tfm_power,die_area_um2,6.9477e+06
bomet_tfm_power,die_aspect_ratio,1.31286
bomet_tfm_power,excepted_endpoints,8
bomet_tfm_power,exceptions,6
bomet_tfm_power,frame_cycles_margin,690.8
bomet_tfm_power,hold_slack_ns,0.067796
bomet_tfm_power,max_delays_ns,4
bomet_tfm_power,period_ns,8
bomet_tfm_power,power_mw,113.542
bomet_tfm_power,setup_slack_ns,0.183359
bomet_tfm_power,synth_cells,53284
bomet_tfm_power,timed_endpoints,41389
bomet_tfm_power,wire_length_um,4.6889e+06
bomet_tfm_spare,bench_frame_cycles,86138
bomet_tfm_spare,bench_lanes,5
bomet_tfm_spare,cell_area_um2,1.08776e+06
bomet_tfm_spare,core_area_um2,6.90063e+06
bomet_tfm_spare,die_area_um2,6.9477e+06
bomet_tfm_spare,die_aspect_ratio,1.31286
bomet_tfm_spare,excepted_endpoints,12
bomet_tfm_spare,exceptions,6
bomet_tfm_spare,frame_cycles_margin,690.8
bomet_tfm_spare,hold_slack_ns,0.063236
bomet_tfm_spare,max_delays_ns,4
bomet_tfm_spare,period_ns,8
bomet_tfm_spare,power_mw,175.612
bomet_tfm_spare,setup_slack_ns,0.078864
bomet_tfm_spare,synth_cells,61184
bomet_tfm_spare,timed_endpoints,38950
bomet_tfm_spare,wire_length_um,4.7901e+06
tfm_part,bench_frame_cycles,86138
tfm_part,bench_lanes,5
tfm_part,cell_area_um2,302983
tfm_part,core_area_um2,915873
tfm_part,die_area_um2,930613
tfm_part,excepted_endpoints,0
tfm_part,exceptions,2
tfm_part,hold_slack_ns,0.090475
tfm_part,period_ns,8
tfm_part,power_mw,22.8411
tfm_part,setup_slack_ns,0.453875
tfm_part,synth_cells,17739
tfm_part,timed_endpoints,11772
tfm_part,wire_length_um,1.17518e+06
tfm_part_2k,bench_frame_cycles,138615
tfm_part_2k,bench_lanes,5
tfm_part_2k,cell_area_um2,307900
tfm_part_2k,core_area_um2,925616
tfm_part_2k,die_area_um2,940443
tfm_part_2k,excepted_endpoints,0
tfm_part_2k,exceptions,2
tfm_part_2k,hold_slack_ns,0.10777
tfm_part_2k,period_ns,8
tfm_part_2k,power_mw,17.0036
tfm_part_2k,setup_slack_ns,0.163448
tfm_part_2k,synth_cells,16558
tfm_part_2k,timed_endpoints,12502
tfm_part_2k,wire_length_um,1.1804e+06
tfm_part_power,bench_frame_cycles,86138
tfm_part_power,bench_lanes,5
tfm_part_power,cell_area_um2,303827
tfm_part_power,core_area_um2,915873
tfm_part_power,die_area_um2,930613
tfm_part_power,excepted_endpoints,0
tfm_part_power,exceptions,2
tfm_part_power,hold_slack_ns,0.072538
tfm_part_power,period_ns,8
tfm_part_power,power_mw,15.2711
tfm_part_power,setup_slack_ns,0.34599
tfm_part_power,synth_cells,16221
tfm_part_power,timed_endpoints,12496
tfm_part_power,wire_length_um,1.13179e+06
tfm_part_spare,bench_frame_cycles,86138
tfm_part_spare,bench_lanes,5
tfm_part_spare,cell_area_um2,306002
tfm_part_spare,core_area_um2,915873
tfm_part_spare,die_area_um2,930613
tfm_part_spare,excepted_endpoints,0
tfm_part_spare,exceptions,2
tfm_part_spare,hold_slack_ns,0.091139
tfm_part_spare,period_ns,8
tfm_part_spare,power_mw,22.8436
tfm_part_spare,setup_slack_ns,0.45381
tfm_part_spare,synth_cells,17739
tfm_part_spare,timed_endpoints,11772
tfm_part_spare,wire_length_um,1.17782e+06
