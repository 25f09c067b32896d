include = "signoff/greenstone_tfm.limits.toml"
design = "designs/greenstone_tfm.json"

[files]
synth = "build/greenstone_tfm/synth/greenstone_tfm.v"
def = "build/greenstone_tfm/final/greenstone_tfm.def"
gds = "build/greenstone_tfm/final/greenstone_tfm.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tfm_partition"
lef = "build/tfm_partition/final/tfm_partition.lef"
gds = "build/tfm_partition/final/tfm_partition.gds"
lib = { slow = "build/tfm_partition/final/tfm_partition_slow.lib", typical = "build/tfm_partition/final/tfm_partition_typ.lib", fast = "build/tfm_partition/final/tfm_partition_fast.lib" }
report = "build/signoff/tfm_partition/report.json"

[[mode]]
name = "func"
sdc = ["constraints/greenstone_tfm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greenstone_tfm.shift.sdc"]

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
