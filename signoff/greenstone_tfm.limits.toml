kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "fire_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "img_ready"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["img_valid", "img_data", "img_last"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "pass_lane_cycles"
value = "(bench_pass_cycles - 64) * bench_lanes"
max = 16384

[[goal]]
figure = "die_area_um2"
max = 6977448
