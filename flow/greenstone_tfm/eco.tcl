source flow/greenstone_tfm/bands.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The fences served placement. On the routed top a repair buffer is legalized beside its net,
# where an exclusive fence would send it to the nearest free row outside, so the fences now hold
# only their own cells.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}

# Sign-off's extraction read slews at SRAM inputs and loads on long outputs beyond what the
# repair at global route saw, so limits and timing are repaired again on extracted wires. The
# router's extraction reads about a tenth less wire capacitance than sign-off's on the same
# layout (0.112 against 0.124 pF on a long crossbar net), so the repair counts that much more.
set extraction_pessimism 0.12
set eco_setup_margin 0.05
remove_fillers
repair_on_extracted $platform/rcx_patterns.rules $extraction_pessimism $eco_setup_margin $hold_margin $design_margin 64

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [stage_report placement]
check_antennas -report_file [stage_report antenna]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing
