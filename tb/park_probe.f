sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram7_64x256.sv
sim/fakeram7_64x28.sv
rtl/nqb_pkg.sv
rtl/newquay_bin.sv
rtl/nqb_axi_wr.sv
rtl/nqb_block_alloc.sv
rtl/nqb_block_queue.sv
rtl/nqb_clock_gate.sv
rtl/nqb_edge_setup.sv
rtl/nqb_frame_ctrl.sv
rtl/nqb_lane.sv
rtl/nqb_merge_bank.sv
rtl/nqb_mt_walk.sv
rtl/nqb_prim_in.sv
rtl/nqb_reg_axil.sv
rtl/nqb_reset_pipe.sv
rtl/nqb_sram_64x256.sv
rtl/nqb_sram_64x28.sv
rtl/nqb_xbar.sv
tb/nqb_ref_pkg.sv
tb/nqb_tb_pkg.sv
tb/nqb_tb_if.sv
tb/nqb_bus_pkg.sv
tb/nqb_tests_pkg.sv
tb/newquay_bin_tb.sv
tb/nqb_park_probe.sv
