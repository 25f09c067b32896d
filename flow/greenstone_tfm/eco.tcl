source flow/greenstone_tfm/bands.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Sign-off's extraction read slews at SRAM inputs and loads on long outputs beyond what the
# repair at global route saw, so limits and timing are repaired again on extracted wires.
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -hold -hold_margin $hold_margin

# hold buffers drive long wires of their own
repair_design -slew_margin $design_margin -cap_margin $design_margin

# A wire that crosses a bank row over the SRAMs has no room for a buffer, and repair leaves a
# weak one driving it alone: such buffers take a stronger size.
set resized 0
foreach cell {sg13g2_buf_1 sg13g2_buf_2} {
  foreach buffer [get_cells -filter "ref_name == $cell"] {
    set net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    if {[get_property $net capacitance] > $weak_buffer_load} {
      replace_cell $buffer $strong_buffer
      incr resized
    }
  }
}
puts "eco: $resized weak buffers on long wires resized"
join_fences
keep_off_blocks
detailed_placement
global_connect
global_route -end_incremental

detailed_route -output_drc [stage_report drc] -droute_end_iter 64
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [stage_report placement]
check_antennas -report_file [stage_report antenna]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing
