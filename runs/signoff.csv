name,figure,value
greenstone_tfm,bench_lanes,4
greenstone_tfm,bench_pass_cycles,4126
greenstone_tfm,cell_area_um2,862613
greenstone_tfm,core_area_um2,6.69175e+06
greenstone_tfm,die_area_um2,6.97745e+06
greenstone_tfm,excepted_endpoints,7482
greenstone_tfm,exceptions,16
greenstone_tfm,hold_slack_ns,0.028201
greenstone_tfm,max_delays_ns,36.333
greenstone_tfm,pass_lane_cycles,16248
greenstone_tfm,period_ns,8.333
greenstone_tfm,setup_slack_ns,-7.78321
greenstone_tfm,synth_cells,29658
greenstone_tfm,timed_endpoints,37622
greenstone_tfm,wire_length_um,6.08743e+06
