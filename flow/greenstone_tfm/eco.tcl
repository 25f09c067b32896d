source flow/greenstone_tfm/bands.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted wires at each corner, with sign-off's capacitance scale
proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set extracted $::build/reports/eco.extracted.spef
  write_spef $extracted
  set file [open $extracted]
  set text [read $file]
  close $file
  foreach {corner scale} $::wire_cap_scale {
    set scaled $::build/reports/eco.$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $scaled
  }
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

remove_fillers

# Sign-off read slews at SRAM inputs and loads on long outputs beyond what the repair at global
# route saw, so limits and timing are repaired again on extracted wires, in rounds that end once
# both meet with the margins.
set eco_rounds 3
set eco_setup_margin 0.05
set sram_input_buffer sg13g2_buf_4
for {set round 1} {$round <= $eco_rounds} {incr round} {
  read_corner_parasitics
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set limits [limit_violations]
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d limit violations" $round [expr {$setup * 1e9}] [expr {$hold * 1e9}] $limits]
  if {$setup * 1e9 >= $eco_setup_margin && $hold * 1e9 >= $hold_margin && !$limits} break

  global_route -start_incremental
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin
  join_fences
  keep_off_blocks
  detailed_placement
  global_connect
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin 10
  detailed_route -output_drc [stage_report drc] -droute_end_iter 64
}

# The last SRAM inputs over their slew limit each get a buffer of their own beside the pin,
# where the repair rounds left their buffers away from the SRAM edge.
read_corner_parasitics
set report [stage_report slew]
report_check_types -max_slew -violators > $report
set file [open $report]
set violators {}
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
    lappend violators $name
  }
}
close $file
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set buffered 0
global_route -start_incremental
foreach name [lsort -unique $violators] {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  set sram [$iterm getInst]
  if {[[$sram getMaster] getName] ne $bank_sram || ![$iterm isInputSignal]} continue
  set box [$sram getBBox]
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 3 * $row_height : [$box yMax] + 3 * $row_height}]
  set buffer [insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_input_$buffered -net_name sram_input_$buffered]
  set_dont_touch $buffer
  incr buffered
}
puts "eco: $buffered SRAM inputs over their slew limit buffered at their pins"
if {$buffered} {
  join_fences
  keep_off_blocks
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc [stage_report drc] -droute_end_iter 64
} else {
  global_route -end_incremental
}

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [stage_report placement]
check_antennas -report_file [stage_report antenna]
read_corner_parasitics
report_stage_timing
puts "eco: [limit_violations] limit violations on extracted wires"
