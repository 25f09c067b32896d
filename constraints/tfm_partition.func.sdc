# clk: the period of the sign-off configuration's grade. PERIOD is 7.5 ns for the 133 MHz grade,
# at which the layout is closed; the 120 MHz grade leaves it unset and takes 8.333 ns. Nothing
# else in these constraints differs between the grades (the plan, section Speed grade).
if {![info exists ::PERIOD]} { set ::PERIOD 8.333 }
create_clock -name clk -period $::PERIOD [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test ports are static in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar, south edge, to the E1 and from the E5 registers of the channel below
set_input_delay {*}$outside -max 3.3 [get_ports bank_data*]
set_input_delay {*}$outside -min 0.0 [get_ports bank_data*]
set_output_delay {*}$outside -max 3.3 [get_ports bank_addr*]
set_output_delay {*}$outside -min 0.0 [get_ports bank_addr*]

# configuration, pass control and memory test, south edge
set control [get_ports {cfg_valid cfg_addr* cfg_data* pass_start pass_first pass_tx* mbist_start}]
set_input_delay {*}$outside -max 4.2 $control
set_input_delay {*}$outside -min 0.0 $control
set_output_delay {*}$outside -max 4.2 [get_ports {pass_busy mbist_busy mbist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {pass_busy mbist_busy mbist_fail}]

# partition index, tied in the top, so it settles long before any edge
set_input_delay {*}$outside -max 1.0 [get_ports column_id*]
set_input_delay {*}$outside -min 0.0 [get_ports column_id*]

# readout, north edge, to the image output strip
set_input_delay {*}$outside -max 4.2 [get_ports {read_start out_credit}]
set_input_delay {*}$outside -min 0.0 [get_ports {read_start out_credit}]
set_output_delay {*}$outside -max 4.2 [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data* out_last}]

# synchronized core reset from the top's reset pipeline
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# test
set_input_delay {*}$outside -max 4.2 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 4.2 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
