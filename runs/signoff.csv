name,figure,value
greenstone_tfm,bench_lanes,4
greenstone_tfm,bench_mbist_cycles,10243
greenstone_tfm,bench_pass_cycles,4131
greenstone_tfm,cell_area_um2,893222
greenstone_tfm,core_area_um2,6.69175e+06
greenstone_tfm,die_area_um2,6.97745e+06
greenstone_tfm,excepted_endpoints,8044
greenstone_tfm,exceptions,16
greenstone_tfm,hold_slack_ns,0.100396
greenstone_tfm,max_delays_ns,42.5
greenstone_tfm,pass_lane_cycles,16268
greenstone_tfm,period_ns,8.333
greenstone_tfm,power_mw,139.568
greenstone_tfm,setup_slack_ns,1.4557
greenstone_tfm,synth_cells,30967
greenstone_tfm,timed_endpoints,41308
greenstone_tfm,wire_length_um,5.7159e+06
greenstone_tfm-133mhz,bench_lanes,4
greenstone_tfm-133mhz,bench_mbist_cycles,10267
greenstone_tfm-133mhz,bench_pass_cycles,4131
greenstone_tfm-133mhz,cell_area_um2,893222
greenstone_tfm-133mhz,core_area_um2,6.69175e+06
greenstone_tfm-133mhz,die_area_um2,6.97745e+06
greenstone_tfm-133mhz,excepted_endpoints,8044
greenstone_tfm-133mhz,exceptions,16
greenstone_tfm-133mhz,hold_slack_ns,0.100396
greenstone_tfm-133mhz,max_delays_ns,42.5
greenstone_tfm-133mhz,pass_lane_cycles,16268
greenstone_tfm-133mhz,period_ns,7.5
greenstone_tfm-133mhz,power_mw,154.535
greenstone_tfm-133mhz,setup_slack_ns,0.622702
greenstone_tfm-133mhz,synth_cells,30967
greenstone_tfm-133mhz,timed_endpoints,41308
greenstone_tfm-133mhz,wire_length_um,5.7159e+06
tfm_partition,bench_lanes,4
tfm_partition,bench_mbist_cycles,10243
tfm_partition,bench_pass_cycles,4131
tfm_partition,cell_area_um2,367394
tfm_partition,core_area_um2,894136
tfm_partition,die_area_um2,908681
tfm_partition,excepted_endpoints,0
tfm_partition,exceptions,4
tfm_partition,hold_slack_ns,0.08438
tfm_partition,period_ns,8.333
tfm_partition,power_mw,18.4583
tfm_partition,setup_slack_ns,1.1604
tfm_partition,synth_cells,17453
tfm_partition,timed_endpoints,14444
tfm_partition,wire_length_um,831287
tfm_partition-133mhz,bench_lanes,4
tfm_partition-133mhz,bench_mbist_cycles,10267
tfm_partition-133mhz,bench_pass_cycles,4131
tfm_partition-133mhz,cell_area_um2,367394
tfm_partition-133mhz,core_area_um2,894136
tfm_partition-133mhz,die_area_um2,908681
tfm_partition-133mhz,excepted_endpoints,0
tfm_partition-133mhz,exceptions,4
tfm_partition-133mhz,hold_slack_ns,0.08438
tfm_partition-133mhz,period_ns,7.5
tfm_partition-133mhz,power_mw,20.4515
tfm_partition-133mhz,setup_slack_ns,0.327396
tfm_partition-133mhz,synth_cells,17453
tfm_partition-133mhz,timed_endpoints,14444
tfm_partition-133mhz,wire_length_um,831287
