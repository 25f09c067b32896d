# clk at the scan shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift: scan enable high, clock gates open through their test enable
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 16.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports keep their shares of the cycle
set functional [get_ports {column_id* cfg_* pass_start pass_first pass_tx* mbist_start bank_data* read_start out_credit rst_n}]
set_input_delay {*}$outside -max 20.0 $functional
set_input_delay {*}$outside -min 0.0 $functional
set_output_delay {*}$outside -max 20.0 [get_ports {bank_addr* pass_busy mbist_busy mbist_fail out_valid out_data* out_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {bank_addr* pass_busy mbist_busy mbist_fail out_valid out_data* out_last}]
