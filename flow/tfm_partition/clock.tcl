source flow/memory_test.tcl
set test_clock_srams [free_test_clock_pins]

clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
tie_test_clock_pins $test_clock_srams

# The accumulator read leaves about 0.2 ns at 7.5 ns, and the memory test's release left the SRAM
# one tree level deeper than before, which took 43 ps of it. The read registers' clock gate takes
# its clock through one more buffer, so the registers capture a buffer's delay later. Their own
# loads, the adder and the readout port, have over 3 ns to spare.
set read_gate [get_cells u_accumulator.u_read_gate.u_cell]
set read_gate_db [[ord::get_db_block] findInst [get_full_name $read_gate]]
lassign [$read_gate_db getLocation] x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set read_clock_delay [insert_buffer -buffer_cell $read_clock_cell -load_pins [get_pins u_accumulator.u_read_gate.u_cell/CLK] \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name read_clock_delay -net_name read_clock_delay]
set_dont_touch $read_clock_delay
detailed_placement

# port budgets follow the built tree
read_constraints 1
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name [stage_report placement]

estimate_parasitics -placement
report_stage_timing
report_clock_skew > [stage_report skew]
