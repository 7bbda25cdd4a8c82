{
  "top": "newquay_bin",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.689655, "target_ns": 0.689655},
    {"port": "reg_clk", "period_ns": 1.37931, "target_ns": 1.37931}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "newquay_bin_tb", "files": [], "inc": [], "data": [], "seconds": null, "plusargs": []},
  "spec": "doc/plan.rst",
  "model": "tb/nqb_ref_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
