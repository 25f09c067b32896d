# Settings of the top that both grades share, at 120 MHz (signoff/greenstone_tfm.toml) and at
# 133 MHz (signoff/greenstone_tfm-133mhz.toml). A grade's own file adds only its design
# description, whose clock period the bench applies, its modes, whose functional SDC reads the
# period, the partition's sign-off report of the same grade, and its goals.
patience = 4

# the project's SRAM models carry the testbench's stuck bits and check the A_BIST_EN rule
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram_models.sv"

# The top is fed at both ends of each TopMetal2 strap, where the strap meets the west and the
# east die edge; the points are those that the power grid stage writes.
[power]
sources.VDD = [
  ["TopMetal2", 5.00, 1811.46], ["TopMetal2", 3635.80, 1811.46], ["TopMetal2", 5.00, 1721.46], ["TopMetal2", 3635.80, 1721.46],
  ["TopMetal2", 5.00, 1631.46], ["TopMetal2", 3635.80, 1631.46], ["TopMetal2", 5.00, 1541.46], ["TopMetal2", 3635.80, 1541.46],
  ["TopMetal2", 5.00, 1451.46], ["TopMetal2", 3635.80, 1451.46], ["TopMetal2", 5.00, 1361.46], ["TopMetal2", 3635.80, 1361.46],
  ["TopMetal2", 5.00, 1271.46], ["TopMetal2", 3635.80, 1271.46], ["TopMetal2", 5.00, 1181.46], ["TopMetal2", 3635.80, 1181.46],
  ["TopMetal2", 5.00, 1091.46], ["TopMetal2", 3635.80, 1091.46], ["TopMetal2", 5.00, 1001.46], ["TopMetal2", 3635.80, 1001.46],
  ["TopMetal2", 5.00, 911.46], ["TopMetal2", 3635.80, 911.46], ["TopMetal2", 5.00, 821.46], ["TopMetal2", 3635.80, 821.46],
  ["TopMetal2", 5.00, 731.46], ["TopMetal2", 3635.80, 731.46], ["TopMetal2", 5.00, 641.46], ["TopMetal2", 3635.80, 641.46],
  ["TopMetal2", 5.00, 551.46], ["TopMetal2", 3635.80, 551.46], ["TopMetal2", 5.00, 461.46], ["TopMetal2", 3635.80, 461.46],
  ["TopMetal2", 5.00, 371.46], ["TopMetal2", 3635.80, 371.46], ["TopMetal2", 5.00, 281.46], ["TopMetal2", 3635.80, 281.46],
  ["TopMetal2", 5.00, 191.46], ["TopMetal2", 3635.80, 191.46], ["TopMetal2", 5.00, 101.46], ["TopMetal2", 3635.80, 101.46],
  ["TopMetal2", 5.00, 1834.00], ["TopMetal2", 3635.80, 1834.00],
]
sources.VSS = [
  ["TopMetal2", 5.00, 1856.46], ["TopMetal2", 3635.80, 1856.46], ["TopMetal2", 5.00, 1766.46], ["TopMetal2", 3635.80, 1766.46],
  ["TopMetal2", 5.00, 1676.46], ["TopMetal2", 3635.80, 1676.46], ["TopMetal2", 5.00, 1586.46], ["TopMetal2", 3635.80, 1586.46],
  ["TopMetal2", 5.00, 1496.46], ["TopMetal2", 3635.80, 1496.46], ["TopMetal2", 5.00, 1406.46], ["TopMetal2", 3635.80, 1406.46],
  ["TopMetal2", 5.00, 1316.46], ["TopMetal2", 3635.80, 1316.46], ["TopMetal2", 5.00, 1226.46], ["TopMetal2", 3635.80, 1226.46],
  ["TopMetal2", 5.00, 1136.46], ["TopMetal2", 3635.80, 1136.46], ["TopMetal2", 5.00, 1046.46], ["TopMetal2", 3635.80, 1046.46],
  ["TopMetal2", 5.00, 956.46], ["TopMetal2", 3635.80, 956.46], ["TopMetal2", 5.00, 866.46], ["TopMetal2", 3635.80, 866.46],
  ["TopMetal2", 5.00, 776.46], ["TopMetal2", 3635.80, 776.46], ["TopMetal2", 5.00, 686.46], ["TopMetal2", 3635.80, 686.46],
  ["TopMetal2", 5.00, 596.46], ["TopMetal2", 3635.80, 596.46], ["TopMetal2", 5.00, 506.46], ["TopMetal2", 3635.80, 506.46],
  ["TopMetal2", 5.00, 416.46], ["TopMetal2", 3635.80, 416.46], ["TopMetal2", 5.00, 326.46], ["TopMetal2", 3635.80, 326.46],
  ["TopMetal2", 5.00, 236.46], ["TopMetal2", 3635.80, 236.46], ["TopMetal2", 5.00, 146.46], ["TopMetal2", 3635.80, 146.46],
  ["TopMetal2", 5.00, 56.46], ["TopMetal2", 3635.80, 56.46],
]

# the extra rules take over an hour on a die of this size
[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface ignores address bits 1:0 and apb_pprot, and no writable register has a field in byte 3, so its data bits and strobe have no reader"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, at both levels"

# test ports, the project's own budgets; in func the chains carry no data
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["afe_valid", "afe_data", "fire_valid", "fire_polarity", "fire_index", "img_ready"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["img_valid", "img_data", "img_last"]
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_pstrb", "apb_pprot"]
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["shift"]
output_ns = [0.0, 9.0]

# resets and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts at once and releases through a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and both resets are held high while the chains shift"

# clock crossings of the register file, as the interface specification's section APB register file gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.clear_ack", "u_apb_regs.clear_request", "u_apb_regs.copy_ack", "u_apb_regs.frame_enable_reg", "u_apb_regs.status_ack", "u_apb_regs.status_request", "u_apb_regs.trace_ack", "u_apb_regs.trace_request_reg", "u_sequencer.copy_request"]
reason = "request and acknowledge flags of the handshakes between pclk and clk, and FRAME_EN, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_regs.stage"]
reason = "the core reset, as the reset pipeline gives it, reaches the register file's pclk side only as the data of a two-stage synchronizer, which the APB reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.apod", "u_apb_regs.elem_x", "u_apb_regs.pix_dx", "u_apb_regs.pix_dz", "u_apb_regs.pix_x0", "u_apb_regs.pix_z0", "u_apb_regs.t0", "u_apb_regs.open_pol", "u_apb_regs.gate_first", "u_apb_regs.gate_last", "u_apb_regs.gate_enable", "u_apb_regs.lag_start"]
reason = "configuration registers, which the copy acknowledge holds against writes while the core copies them at a frame start"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.trace_sel", "u_apb_regs.clear_bits"]
reason = "command words held while their request is synchronized into clk and until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_hold", "u_apb_regs.trace_hold", "u_apb_regs.refused_hold"]
reason = "status and trace words, and the memory test start's answer, held in clk while their acknowledge is synchronized into pclk"
