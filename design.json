{
  "top": "tfs_top",
  "files": ["rtl/*.sv"],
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
