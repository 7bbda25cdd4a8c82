`timescale 1ns/1ps
// Top level of the Newquay-BIN testbench.
module newquay_bin_tb;
  import nqb_tb_pkg::*;
  import nqb_tests_pkg::*;

  // CLOCKS
  // reg_clk toggles on every rising edge of core_clk, so it runs at half the
  // rate with its rising edges on core_clk rising edges.
  real    period_ns = 0.689655;
  logic   core_clk = 0;
  logic   reg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // DESIGN
  nqb_tb_if    bus (.core_clk(core_clk), .reg_clk(reg_clk));
  logic        scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  newquay_bin dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (bus.core_rst_n),
    .reg_rst_n      (bus.reg_rst_n),
    .prim_valid     (bus.prim_valid),
    .prim_ready     (bus.prim_ready),
    .prim_data      (bus.prim_data),
    .m_axi_awaddr   (bus.m_axi_awaddr),
    .m_axi_awvalid  (bus.m_axi_awvalid),
    .m_axi_awready  (bus.m_axi_awready),
    .m_axi_wdata    (bus.m_axi_wdata),
    .m_axi_wvalid   (bus.m_axi_wvalid),
    .m_axi_wready   (bus.m_axi_wready),
    .m_axi_bresp    (bus.m_axi_bresp),
    .m_axi_bvalid   (bus.m_axi_bvalid),
    .m_axi_bready   (bus.m_axi_bready),
    .s_axil_awaddr  (bus.s_axil_awaddr),
    .s_axil_awvalid (bus.s_axil_awvalid),
    .s_axil_awready (bus.s_axil_awready),
    .s_axil_wdata   (bus.s_axil_wdata),
    .s_axil_wstrb   (bus.s_axil_wstrb),
    .s_axil_wvalid  (bus.s_axil_wvalid),
    .s_axil_wready  (bus.s_axil_wready),
    .s_axil_bresp   (bus.s_axil_bresp),
    .s_axil_bvalid  (bus.s_axil_bvalid),
    .s_axil_bready  (bus.s_axil_bready),
    .s_axil_araddr  (bus.s_axil_araddr),
    .s_axil_arvalid (bus.s_axil_arvalid),
    .s_axil_arready (bus.s_axil_arready),
    .s_axil_rdata   (bus.s_axil_rdata),
    .s_axil_rresp   (bus.s_axil_rresp),
    .s_axil_rvalid  (bus.s_axil_rvalid),
    .s_axil_rready  (bus.s_axil_rready),
    .irq            (bus.irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // INPUTS AT TIME ZERO
  // Every input starts at a known value, since a gate-level run fills the
  // bench's uninitialised variables at random.
  initial begin
    bus.core_rst_n = 0;
    bus.reg_rst_n = 0;
    bus.prim_valid = 0;
    bus.prim_data = '0;
    bus.m_axi_awready = 0;
    bus.m_axi_wready = 0;
    bus.m_axi_bresp = '0;
    bus.m_axi_bvalid = 0;
    bus.s_axil_awaddr = '0;
    bus.s_axil_awvalid = 0;
    bus.s_axil_wdata = '0;
    bus.s_axil_wstrb = '0;
    bus.s_axil_wvalid = 0;
    bus.s_axil_bready = 0;
    bus.s_axil_araddr = '0;
    bus.s_axil_arvalid = 0;
    bus.s_axil_rready = 0;
  end

  // WATCHDOG
  longint watchdog_cycles = 400000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (bus.core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // SEQUENCE
  string       test_name = "workload";
  int unsigned seed = 1;
  bench        tests;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    #0;
    tests = new(bus, seed, period_ns);
    $display("[%0t] test %s, seed %0d", $time, test_name, seed);
    tests.run(test_name);

    repeat (10) @(posedge core_clk);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("[%0t] %0d errors", $time, error_count);
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
