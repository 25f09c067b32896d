source flow/greenstone_tfm/bands.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# a first placement gives the scan flops their places for stitching
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl
join_fences

# The bank read register (E3) sits at its SRAM's output pin, since the SRAM's clock-to-output
# leaves it about 2.5 ns and the pin drives at most 64 fF. Each is put just outside the pin,
# legalized and fixed before the timing-driven placement.
set read_registers {}
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
foreach sram [[ord::get_db_block] getInsts] {
  if {[[$sram getMaster] getName] ne $bank_sram} continue
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 2 * $row_height : [$box yMax] + $row_height}]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set flop [$load getInst]
      $flop setLocation $x $y
      lappend read_registers $flop
    }
  }
}
source flow/test_registers.tcl
set test_registers [place_test_registers [expr {3 * $row_height}] [expr {2 * $row_height}]]
detailed_placement
foreach flop [concat $read_registers $test_registers] {
  $flop setPlacementStatus FIRM
}
puts "place: [llength $read_registers] bank read registers and [llength $test_registers] memory test drivers fixed at their SRAM pins"

# A partition's outputs are timed in its own run against 15 fF, while at the top some ran up to
# 3 mm of wire straight from the pin (257 fF and a 1.6 ns slew on the readout data), whose delay
# moved by tenths of a nanosecond between global and detailed routing. Each output gets a buffer
# just outside its pin, fixed there, and the top's repairs buffer the rest of the run.
set partition_buffer sg13g2_buf_4
set sites [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set output_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set y [expr {[$box yMin] - 2 * $row_height}] }
      1 { set y [expr {[$box yMax] + $row_height}] }
      2 { set x [expr {[$box xMin] - 10 * $sites}] }
      3 { set x [expr {[$box xMax] + 4 * $sites}] }
    }
    set name partition_output_[llength $output_buffers]
    lappend output_buffers [insert_buffer -buffer_cell $partition_buffer -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
  }
}
join_fences
detailed_placement
foreach buffer $output_buffers {
  set_dont_touch $buffer
  [[ord::get_db_block] findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
puts "place: [llength $output_buffers] partition outputs buffered at their pins"

# The configuration words (about 460 bits) meet in the sequencer's copy mux and the register
# file's read mux. Packed into one column of the crossbar channel, those two muxes took every
# word bit across it, beside the crossbar's own wires, and overflowed the channel's horizontal
# tracks (runs/grade_133_1.rst). Their first cells get 4 free sites on each side, so that the
# muxes spread along the channel.
set config_readers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_apb_regs\.(elem_x|apod|lag_start|pix_|t0|gate_first|gate_last)} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set name [[$load getInst] getName]
      if {[string first DFF $name] < 0 && ([string match {u_apb_regs.*} $name] || [string match {u_sequencer.*} $name])} {
        dict set config_readers $name 1
      }
    }
  }
}
set_placement_padding -instances [get_cells [dict keys $config_readers]] -left $reader_padding -right $reader_padding
puts "place: [dict size $config_readers] readers of the configuration words padded"

# The placer's own buffering put buffers on the straight line of nets that round the partition
# row, inside the partitions, and the legalizer then moved them 800 um. Buffering waits for the
# repairs, which see the blocks.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
source flow/spares.tcl

estimate_parasitics -placement
buffer_ports
repair_design
join_fences
keep_off_blocks
detailed_placement

# the control nets that run between bands need setup repair before the tree
estimate_parasitics -placement
repair_timing -setup
join_fences
keep_off_blocks
global_connect
detailed_placement
check_placement -verbose -report_file_name [stage_report placement]

estimate_parasitics -placement
report_stage_timing
report_bands

# the crossbar read by edge in functional mode: long runs into the banks and back, the central channel
set_case_analysis 0 [get_ports {scan_en test_mode}]
set requests [get_cells u_xbar.request*]
set rotated [get_cells u_xbar.rotated*]
set delivered [get_cells u_xbar.delivered*]
set central [get_cells {g_align* u_align_state* g_bank* u_xbar.rotated* u_xbar.rot* u_xbar.trace*}]
report_checks -path_delay max -corner slow -from $requests -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > [stage_report e1_e2]
report_checks -path_delay max -corner slow -from $rotated -to $delivered -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > [stage_report e4_e5]
report_checks -path_delay max -corner slow -to $central -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > [stage_report central]
unset_case_analysis [get_ports {scan_en test_mode}]

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
check_routability -report_file [stage_report congestion]

check_constrained
check_macros $macro_orientations
check_supplies {VDD VSS}
