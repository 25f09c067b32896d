set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file [stage_report congestion]
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
check_placement -verbose -report_file_name [stage_report antenna_placement]

detailed_route -output_drc [stage_report drc] -droute_end_iter 64
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose -report_file_name [stage_report placement]
check_antennas -report_file [stage_report antenna]
report_stage_timing
