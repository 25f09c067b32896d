# clk at the scan shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk at the scan shift rate
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift: scan enable high, reset synchronizers bypassed, clock gates open through their test enable
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival pclk]

# sample bus, south edge
set_input_delay {*}$core -max 3.3 [get_ports afe_*]
set_input_delay {*}$core -min 0.0 [get_ports afe_*]

# firing markers, west edge
set_input_delay {*}$core -max 3.7 [get_ports fire_*]
set_input_delay {*}$core -min 0.0 [get_ports fire_*]

# image stream, north edge
set_input_delay {*}$core -max 4.2 [get_ports img_ready]
set_input_delay {*}$core -min 0.0 [get_ports img_ready]
set_output_delay {*}$core -max 4.2 [get_ports {img_valid img_data* img_last}]
set_output_delay {*}$core -min 0.0 [get_ports {img_valid img_data* img_last}]

# APB, north edge
set host_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$host -max 9.0 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$host -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan chains, east edge: bits 0 to 32 shift on clk, bits 33 and 34 on pclk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32]}]
set_input_delay {*}$core -max 16.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 16.0 $core_chain_ends
set_output_delay {*}$core -min 0.0 $core_chain_ends
set_input_delay {*}$host -max 16.0 [get_ports {scan_in[33] scan_in[34]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[33] scan_in[34]}]
set_output_delay {*}$host -max 16.0 [get_ports {scan_out[33] scan_out[34]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[33] scan_out[34]}]

# With the synchronizers bypassed the resets reach every register straight from the ports, and
# they are held high while shifting, so only a bound on their wires is kept.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The chains of the two clocks never meet. The crossings are bound at 8.0 ns, well inside the
# 40 ns shift cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
