`timescale 1ns/1ps
// Idle run for power: registers programmed, both clocks running, no primitive.
module idle_tb;

  // CLOCKS
  // reg_clk toggles on every rising edge of core_clk, as in the testbench.
  real    period_ns = 0.689655;
  logic   core_clk = 0;
  logic   reg_clk = 0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // DESIGN
  logic         core_rst_n = 0;
  logic         reg_rst_n = 0;
  logic         prim_ready;
  logic [39:0]  m_axi_awaddr;
  logic         m_axi_awvalid;
  logic [511:0] m_axi_wdata;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 0;
  logic         irq;
  logic [31:0]  scan_out;

  // The write slave is always ready and no write is ever answered, since
  // none may be issued while the block is idle.
  newquay_bin dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .prim_valid     (1'b0),
    .prim_ready     (prim_ready),
    .prim_data      (256'd0),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bresp    (2'b00),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // REGISTER ACCESS
  int errors = 0;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    s_axil_awaddr  <= address;
    s_axil_wdata   <= data;
    s_axil_awvalid <= 1;
    s_axil_wvalid  <= 1;
    s_axil_bready  <= 1;
    forever begin
      @(posedge reg_clk);
      if (s_axil_awready)
        s_axil_awvalid <= 0;
      if (s_axil_wready)
        s_axil_wvalid <= 0;
      if (s_axil_bvalid)
        break;
    end
    s_axil_awvalid <= 0;
    s_axil_wvalid  <= 0;
    s_axil_bready  <= 0;
    if (s_axil_bresp != 2'b00) begin
      $display("idle: write of 0x%03h answered %b", address, s_axil_bresp);
      errors++;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1;
    s_axil_rready  <= 1;
    forever begin
      @(posedge reg_clk);
      if (s_axil_arready)
        s_axil_arvalid <= 0;
      if (s_axil_rvalid)
        break;
    end
    data = s_axil_rdata;
    s_axil_arvalid <= 0;
    s_axil_rready  <= 0;
  endtask

  // IDLE WINDOW
  // The window starts at a fixed core cycle, so that the simulator can be
  // told its start time before the run.
  longint core_cycle = 0;
  int     start_cycle = 1000;
  int     idle_cycles = 10000;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge core_clk)
    if (core_cycle > start_cycle && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || irq !== 1'b0)) begin
      $display("idle: cycle %0d: awvalid %b, wvalid %b, irq %b", core_cycle, m_axi_awvalid, m_axi_wvalid, irq);
      errors++;
    end

  initial begin
    logic [31:0] screen;

    void'($value$plusargs("start_cycle=%d", start_cycle));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    // Both resets for 32 core cycles, above either minimum length.
    repeat (32) @(posedge core_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (8) @(posedge reg_clk);

    write_register(12'h010, 32'h0000_001F);    // IRQ_ENABLE
    write_register(12'h014, 32'h4000_0000);    // LIST_BASE_LO
    write_register(12'h018, 32'h0000_0001);    // LIST_BASE_HI
    write_register(12'h01C, 32'h0001_0000);    // LIST_LIMIT
    write_register(12'h020, 32'h8000_0000);    // HEAD_BASE_LO
    write_register(12'h024, 32'h0000_0001);    // HEAD_BASE_HI
    write_register(12'h028, 32'h0800_1000);    // SCREEN, 4096 x 2048
    read_register(12'h028, screen);
    if (screen !== 32'h0800_1000) begin
      $display("idle: SCREEN reads 0x%08h", screen);
      errors++;
    end

    if (core_cycle >= start_cycle) begin
      $display("idle: programming ran past cycle %0d", start_cycle);
      errors++;
    end
    wait (core_cycle == start_cycle);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait (core_cycle == start_cycle + idle_cycles);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    if (errors == 0)
      $display("IDLE PASS");
    else begin
      $display("IDLE FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
