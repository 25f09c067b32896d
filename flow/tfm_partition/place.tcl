set_routing_layers -signal $routing_layers -clock $routing_layers

# a first placement gives the scan flops their places for stitching
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

global_placement -timing_driven -routability_driven -density $place_density
source flow/spares.tcl
source flow/reset_tree.tcl

estimate_parasitics -placement
buffer_ports
repair_design
global_connect
detailed_placement
check_placement -verbose -report_file_name [stage_report placement]

estimate_parasitics -placement
report_stage_timing
check_constrained
check_macros $macro_orientations
check_supplies {VDD VSS}
