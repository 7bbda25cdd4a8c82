`timescale 1ps/1fs
// Four-state check that no control output is unknown once both resets have run their minimum length.
module xstate_tb;

  localparam real CORE_PERIOD = 689.655;      // ps
  localparam int  CORE_RESET_CYCLES = 16;     // core_clk cycles
  localparam int  REG_RESET_CYCLES = 8;       // reg_clk cycles
  localparam int  CHECK_CYCLES = 256;         // core_clk cycles after the resets end
  localparam int  HANDSHAKE_LIMIT = 64;       // reg_clk cycles

  // CLOCKS
  // reg_clk toggles on every rising edge of core_clk, so the rising edges
  // of the two clocks are aligned.
  logic core_clk = 0;
  logic reg_clk = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1;
      reg_clk = ~reg_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
    end
  end

  // DESIGN
  logic         core_rst_n = 0;
  logic         reg_rst_n = 0;
  logic         prim_valid = 0;
  logic         prim_ready;
  logic [255:0] prim_data = '0;
  logic [39:0]  m_axi_awaddr;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1;
  logic [511:0] m_axi_wdata;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 0;
  logic         m_axi_bready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '1;
  logic         s_axil_wvalid = 0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1;
  logic         irq;
  logic         scan_en = 0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  newquay_bin dut (.*);

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAMES [CONTROLS] = '{"prim_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"};
  localparam int AWREADY = 4;
  localparam int WREADY = 5;
  localparam int BVALID = 6;
  localparam int ARREADY = 7;
  localparam int RVALID = 8;
  logic [CONTROLS-1:0] controls;
  assign controls = {irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                     m_axi_bready, m_axi_wvalid, m_axi_awvalid, prim_ready};

  // Outputs are sampled at the falling edge of core_clk, half a cycle away
  // from every register update of either clock.
  logic checking = 0;
  int   samples = 0;
  int   unknowns = 0;
  int   cycle = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknowns++;
          $error("%s is %b in core cycle %0d after the resets", CONTROL_NAMES[i], controls[i], cycle);
        end
      end
      cycle++;
    end
  end

  // AXI4-LITE ACCESSES
  // Handshakes are judged at the falling edge of reg_clk, and the transfer
  // takes place at the next rising edge.
  task automatic wait_accept(input int control, input string channel);
    for (int i = 0; i < HANDSHAKE_LIMIT; i++) begin
      if (controls[control] === 1'b1) begin
        @(negedge reg_clk);
        return;
      end
      @(negedge reg_clk);
    end
    $error("%s got no handshake in %0d reg_clk cycles", channel, HANDSHAKE_LIMIT);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge reg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    wait_accept(ARREADY, "AR");
    s_axil_arvalid = 0;
    wait_accept(RVALID, "R");
    data = s_axil_rdata;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wvalid = 1;
    fork
      begin
        wait_accept(AWREADY, "AW");
        s_axil_awvalid = 0;
      end
      begin
        wait_accept(WREADY, "W");
        s_axil_wvalid = 0;
      end
    join
    wait_accept(BVALID, "B");
  endtask

  // STIMULUS
  logic [31:0] id;
  logic [31:0] status;

  initial begin
    // Both resets start together at time zero, and each is released after
    // exactly its minimum number of rising edges of its own clock.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge core_clk);
        reg_rst_n = 1;
      end
    join
    checking = 1;

    repeat ($urandom_range(7)) @(negedge reg_clk);
    register_read(12'h000, id);
    register_write(12'h010, 32'h0000_000f);
    register_read(12'h008, status);

    // Primitives offered outside a frame fill the input buffer until
    // prim_ready falls.
    @(negedge core_clk);
    for (int i = 0; i < 8; i++) begin
      prim_valid = 1;
      for (int word = 0; word < 8; word++) begin
        prim_data[word*32 +: 32] = $urandom;
      end
      @(negedge core_clk);
    end
    prim_valid = 0;

    wait (cycle >= CHECK_CYCLES);
    @(negedge core_clk);
    if (unknowns == 0) begin
      $display("XSTATE PASS %0d core cycles, %0d samples of %0d control outputs, ID %h, STATUS %h",
               cycle, samples, CONTROLS, id, status);
    end else begin
      $error("XSTATE FAIL %0d unknown control outputs in %0d samples", unknowns, samples);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((CORE_RESET_CYCLES + CHECK_CYCLES + 4 * HANDSHAKE_LIMIT) * 2 * CORE_PERIOD);
    $error("XSTATE FAIL watchdog");
    $finish;
  end

endmodule
