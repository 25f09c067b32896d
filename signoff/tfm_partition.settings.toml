# Settings of the partition that both grades share, at 120 MHz (signoff/tfm_partition.toml) and
# at 133 MHz (signoff/tfm_partition-133mhz.toml). A grade's own file adds only its design
# description, whose clock period the bench applies, its modes, whose functional SDC reads the
# period, and its goals. The port budgets hold in ns at both grades.
[files]
synth = "build/tfm_partition/synth/tfm_partition.v"
def = "build/tfm_partition/final/tfm_partition.def"
gds = "build/tfm_partition/final/tfm_partition.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram_models.sv"

# the bench runs the partition where it stands in the top, beside the sample banks
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/sram_models.sv"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en and its reset comes synchronized, so test_mode has no reader inside; the port keeps the interface of the specification"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# port budgets, derived in the implementation plan, section Partition port budgets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "bank_data"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "bank_addr"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["cfg_valid", "cfg_addr", "cfg_data", "pass_start", "pass_first", "pass_tx", "mbist_start", "read_start", "out_credit"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["pass_busy", "mbist_busy", "mbist_fail", "out_valid", "out_data", "out_last"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "column_id"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 4.2]

# shift: chains at 40%, functional ports at half the 40 ns cycle
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["column_id", "cfg_valid", "cfg_addr", "cfg_data", "pass_start", "pass_first", "pass_tx", "mbist_start", "bank_data", "read_start", "out_credit", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["bank_addr", "pass_busy", "mbist_busy", "mbist_fail", "out_valid", "out_data", "out_last"]
modes = ["shift"]
output_ns = [0.0, 20.0]
