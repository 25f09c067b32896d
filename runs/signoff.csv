name,figure,value
greenstone_tfm,bench_lanes,4
greenstone_tfm,bench_pass_cycles,4126
greenstone_tfm,cell_area_um2,832980
greenstone_tfm,core_area_um2,6.69175e+06
greenstone_tfm,die_area_um2,6.97745e+06
greenstone_tfm,excepted_endpoints,7482
greenstone_tfm,exceptions,16
greenstone_tfm,hold_slack_ns,0.09374
greenstone_tfm,max_delays_ns,36.333
greenstone_tfm,pass_lane_cycles,16248
greenstone_tfm,period_ns,8.333
greenstone_tfm,power_mw,159.893
greenstone_tfm,setup_slack_ns,0.440204
greenstone_tfm,synth_cells,29744
greenstone_tfm,timed_endpoints,37622
greenstone_tfm,wire_length_um,5.4743e+06
greenstone_tfm-status_clear,bench_lanes,4
greenstone_tfm-status_clear,bench_pass_cycles,4131
greenstone_tfm-status_clear,cell_area_um2,828526
greenstone_tfm-status_clear,core_area_um2,6.69175e+06
greenstone_tfm-status_clear,die_area_um2,6.97745e+06
greenstone_tfm-status_clear,excepted_endpoints,7484
greenstone_tfm-status_clear,exceptions,16
greenstone_tfm-status_clear,hold_slack_ns,0.091533
greenstone_tfm-status_clear,max_delays_ns,36.333
greenstone_tfm-status_clear,pass_lane_cycles,16268
greenstone_tfm-status_clear,period_ns,8.333
greenstone_tfm-status_clear,power_mw,157.484
greenstone_tfm-status_clear,setup_slack_ns,0.440189
greenstone_tfm-status_clear,synth_cells,29688
greenstone_tfm-status_clear,timed_endpoints,37626
greenstone_tfm-status_clear,wire_length_um,5.47619e+06
tfm_partition,bench_lanes,4
tfm_partition,bench_pass_cycles,4131
tfm_partition,cell_area_um2,359820
tfm_partition,core_area_um2,894136
tfm_partition,die_area_um2,908681
tfm_partition,excepted_endpoints,0
tfm_partition,exceptions,4
tfm_partition,hold_slack_ns,0.085953
tfm_partition,period_ns,8.333
tfm_partition,power_mw,21.704
tfm_partition,setup_slack_ns,1.0253
tfm_partition,synth_cells,17132
tfm_partition,timed_endpoints,14046
tfm_partition,wire_length_um,818790
