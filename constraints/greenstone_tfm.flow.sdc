# Read by the layout flow alone, after it frees scan_en and test_mode. Both reach registers of
# clk and pclk, and neither changes within a test phase, so each clock times them against its
# own budget rather than as a crossing from the other, whose bound ignores the port's latency.
set host [at_mean_arrival pclk]
set_input_delay {*}$host -max 1.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$host -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# no crossing through the test ports
set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
