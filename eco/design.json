{
  "top": "newquay_bin",
  "files": [
    "build/eco/src/rtl/nqb_pkg.sv",
    "build/eco/src/rtl/newquay_bin.sv",
    "build/eco/src/rtl/nqb_axi_wr.sv",
    "build/eco/src/rtl/nqb_block_alloc.sv",
    "build/eco/src/rtl/nqb_block_queue.sv",
    "build/eco/src/rtl/nqb_clock_gate.sv",
    "build/eco/src/rtl/nqb_edge_setup.sv",
    "build/eco/src/rtl/nqb_frame_ctrl.sv",
    "build/eco/src/rtl/nqb_lane.sv",
    "build/eco/src/rtl/nqb_merge_bank.sv",
    "build/eco/src/rtl/nqb_mt_walk.sv",
    "build/eco/src/rtl/nqb_prim_in.sv",
    "build/eco/src/rtl/nqb_reg_axil.sv",
    "build/eco/src/rtl/nqb_reset_pipe.sv",
    "build/eco/src/rtl/nqb_sram_64x256.sv",
    "build/eco/src/rtl/nqb_sram_64x28.sv",
    "build/eco/src/rtl/nqb_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.689655,
      "target_ns": 0.689655
    },
    {
      "port": "reg_clk",
      "period_ns": 1.37931,
      "target_ns": 1.37931
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "newquay_bin_tb",
    "files": [
      "build/eco/src/tb/nqb_ref_pkg.sv",
      "build/eco/src/tb/nqb_tb_pkg.sv",
      "build/eco/src/tb/nqb_tb_if.sv",
      "build/eco/src/tb/nqb_bus_pkg.sv",
      "build/eco/src/tb/nqb_tests_pkg.sv",
      "build/eco/src/tb/newquay_bin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=recovery",
      "+test=line_change",
      "+test=limits",
      "+test=park",
      "+test=overflow",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/nqb_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
