{
  "top": "greenstone_tfm",
  "files": [
    "rtl/tfm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_bank.sv",
    "rtl/capture.sv",
    "rtl/align_lane.sv",
    "rtl/align_state.sv",
    "rtl/gather_xbar.sv",
    "rtl/sequencer.sv",
    "rtl/apb_regs.sv",
    "rtl/image_out.sv",
    "rtl/partition_ctrl.sv",
    "rtl/tof_gen.sv",
    "rtl/interp_lane.sv",
    "rtl/pixel_sum.sv",
    "rtl/accumulator.sv",
    "rtl/tfm_partition.sv",
    "rtl/greenstone_tfm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "greenstone_tfm_tb",
    "files": ["tb/greenstone_tfm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lag", "+test=edges", "+test=markers", "+test=cadence +mbist", "+test=stalls +seed=3", "+test=registers +status_clear", "+test=resets +part=core", "+test=resets +part=core_sweep", "+test=resets +part=apb", "+test=resets +part=apb_sweep", "+test=resets +part=both +seed=5"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tfm_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "tfm_partition"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/greenstone_tfm.func.sdc"]},
  "goal": {"figure": "pass_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
