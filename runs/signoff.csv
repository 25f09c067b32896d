name,figure,value
greenstone_tfm,bench_lanes,4
greenstone_tfm,bench_pass_cycles,4131
greenstone_tfm,cell_area_um2,829772
greenstone_tfm,core_area_um2,6.69175e+06
greenstone_tfm,die_area_um2,6.97745e+06
greenstone_tfm,excepted_endpoints,7488
greenstone_tfm,exceptions,16
greenstone_tfm,hold_slack_ns,0.100348
greenstone_tfm,max_delays_ns,36.333
greenstone_tfm,pass_lane_cycles,16268
greenstone_tfm,period_ns,8.333
greenstone_tfm,power_mw,137.799
greenstone_tfm,setup_slack_ns,0.801577
greenstone_tfm,synth_cells,29440
greenstone_tfm,timed_endpoints,37744
greenstone_tfm,wire_length_um,5.25074e+06
tfm_partition,bench_lanes,4
tfm_partition,bench_pass_cycles,4131
tfm_partition,cell_area_um2,359808
tfm_partition,core_area_um2,894136
tfm_partition,die_area_um2,908681
tfm_partition,excepted_endpoints,0
tfm_partition,exceptions,4
tfm_partition,hold_slack_ns,0.085309
tfm_partition,period_ns,8.333
tfm_partition,power_mw,18.5228
tfm_partition,setup_slack_ns,0.941986
tfm_partition,synth_cells,17024
tfm_partition,timed_endpoints,14048
tfm_partition,wire_length_um,806061
