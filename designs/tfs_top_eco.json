{
  "top": "tfs_top",
  "files": ["rtl/apb_regs.sv", "rtl/carry_save_multiplier.sv", "rtl/clock_gate.sv",
            "rtl/drift_tracker.sv", "rtl/lane_control.sv", "rtl/lane_corr_accumulate.sv",
            "rtl/lane_corr_coarse.sv", "rtl/lane_corr_compress.sv", "rtl/lane_corr_dot.sv",
            "rtl/lane_corr_fine.sv", "rtl/lane_corr_parabola.sv", "rtl/lane_corr_peak.sv",
            "rtl/lane_corr_sample.sv", "rtl/lane_corr_subpixel.sv", "rtl/lane_correlator.sv",
            "rtl/lane_decimator.sv", "rtl/lane_ingress.sv", "rtl/lane_mbist.sv",
            "rtl/lane_resampler.sv", "rtl/lane_stackbuf.sv", "rtl/lane_staging_arb.sv",
            "rtl/reset_ctrl.sv", "rtl/sram_sp_256x128.sv", "rtl/sram_tp_128x64.sv",
            "rtl/sync_2ff.sv", "rtl/sync_2ff_async_reset.sv", "rtl/tfs_lane.sv",
            "rtl/tfs_spine.sv", "rtl/tfs_top.sv", "build/eco/rtl/jtag_tap.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tfs_tb",
    "files": ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=drift", "+test=sweep", "+test=late", "+test=errors",
                 "+test=stall", "+test=resets", "+test=apb", "+test=tap", "+test=realign",
                 "+test=ties", "+test=rounding"]
  },
  "spec": "doc/interface.rst",
  "model": "model/block.py",
  "macros": ["tfs_lane", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tfs_top/config.mk", "sdc": ["constraints/tfs_top_func.sdc"]},
  "goal": {"figure": "plane_cycles_over_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
