source flow/memory_test.tcl
set test_clock_srams [free_test_clock_pins]

clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
tie_test_clock_pins $test_clock_srams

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
