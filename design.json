{
  "top": "newquay_bin",
  "files": [
    "rtl/nqb_pkg.sv",
    "rtl/newquay_bin.sv",
    "rtl/nqb_axi_wr.sv",
    "rtl/nqb_block_alloc.sv",
    "rtl/nqb_block_queue.sv",
    "rtl/nqb_clock_gate.sv",
    "rtl/nqb_edge_setup.sv",
    "rtl/nqb_frame_ctrl.sv",
    "rtl/nqb_lane.sv",
    "rtl/nqb_merge_bank.sv",
    "rtl/nqb_mt_walk.sv",
    "rtl/nqb_prim_in.sv",
    "rtl/nqb_reg_axil.sv",
    "rtl/nqb_reset_pipe.sv",
    "rtl/nqb_sram_64x256.sv",
    "rtl/nqb_sram_64x28.sv",
    "rtl/nqb_xbar.sv"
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
      "tb/nqb_ref_pkg.sv",
      "tb/nqb_tb_pkg.sv",
      "tb/nqb_tb_if.sv",
      "tb/nqb_bus_pkg.sv",
      "tb/nqb_tests_pkg.sv",
      "tb/newquay_bin_tb.sv"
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
      "+test=limits,park,direct_writeback,round_robin",
      "+test=overflow",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset,reset_refused",
      "+test=row_burst,reset_valids"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/nqb_ref_pkg.sv",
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