// Register block beside the reference block, every output compared in every cycle.
module nqb_reg_axil_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;
  bit              toggling;

  // INPUTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         port_rst;
  logic         rst;
  logic         test_enable = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic         wvalid = 1'b0;
  logic         bready;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         rready;
  core_status_t status = '0;

  nqb_reset_pipe u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst (port_rst),
    .rst      (rst)
  );

  // OUTPUTS
  typedef struct packed {
    logic        awready;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        irq;
    command_t    cmd;
  } outputs_t;

  outputs_t reference;
  outputs_t changed;

  old_nqb_reg_axil u_ref (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (port_rst),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (reference.awready),
    .s_axil_wdata   (wdata),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (reference.wready),
    .s_axil_bresp   (reference.bresp),
    .s_axil_bvalid  (reference.bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (reference.arready),
    .s_axil_rdata   (reference.rdata),
    .s_axil_rresp   (reference.rresp),
    .s_axil_rvalid  (reference.rvalid),
    .s_axil_rready  (rready),
    .irq            (reference.irq),
    .cmd            (reference.cmd),
    .status         (status)
  );

  nqb_reg_axil u_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst            (rst),
    .port_rst       (port_rst),
    .test_enable    (test_enable),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (changed.awready),
    .s_axil_wdata   (wdata),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (changed.wready),
    .s_axil_bresp   (changed.bresp),
    .s_axil_bvalid  (changed.bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (changed.arready),
    .s_axil_rdata   (changed.rdata),
    .s_axil_rresp   (changed.rresp),
    .s_axil_rvalid  (changed.rvalid),
    .s_axil_rready  (rready),
    .irq            (changed.irq),
    .cmd            (changed.cmd),
    .status         (status)
  );

  // REGISTER ACCESSES
  // START and IRQ_STATUS clears carry most weight, then the frame
  // registers, read-only words, addresses beyond 0x03C and any address.
  function automatic void random_write(output logic [11:0] address, output logic [31:0] data);
    longint unsigned kind;
    data = 32'(next_random());
    kind = below(100);
    if (kind < 30) begin
      address = 12'h004;
      data[0] = chance(85);
    end else if (kind < 45) begin
      address = 12'h00C;
    end else if (kind < 55) begin
      address = 12'h010;
    end else if (kind < 80) begin
      address = 12'(4 * between(5, 10));
    end else if (kind < 88) begin
      address = 12'(4 * between(0, 15));
    end else if (kind < 94) begin
      address = 12'(between(64, 4095));
    end else begin
      address = 12'(next_random());
    end
    if (chance(20)) begin
      address[1:0] = 2'(next_random());
    end
  endfunction

  function automatic logic [11:0] random_read();
    if (chance(90)) begin
      return 12'(4 * between(0, 15)) | 12'(chance(10) ? between(1, 3) : 0);
    end
    return 12'(next_random());
  endfunction

  // CORE MODEL
  // The core answers the frame handshake with levels as the plan gives
  // it, runs a frame for a random time, raises overflow and error and
  // counts while busy, and is reset now and then for at least 8 cycles.
  int unsigned core_reset_left = 0;
  int unsigned take_delay = 0;
  int unsigned frame_left = 0;

  task automatic step_core();
    if (core_reset_left > 0) begin
      core_reset_left--;
      status = '0;
      status.in_reset = 1'b1;
      return;
    end
    if (below(4000) == 0) begin
      core_reset_left = reset_length(8);
      status = '0;
      status.in_reset = 1'b1;
      return;
    end
    status.in_reset = 1'b0;
    if (!changed.cmd.start_req) begin
      status.start_ack = chance(60) ? 1'b0 : status.start_ack;
    end
    if (changed.cmd.start_req && !status.start_ack && !status.busy) begin
      if (take_delay == 0) begin
        take_delay = int'(between(1, 4));
      end else if (--take_delay == 0) begin
        status = '0;
        status.start_ack = 1'b1;
        status.busy = 1'b1;
        frame_left = chance(30) ? int'(between(1, 4)) : int'(between(5, 400));
      end
    end
    if (status.busy) begin
      if (chance(1)) begin
        status.overflow = 1'b1;
      end
      if (chance(1) && !status.error) begin
        status.error = 1'b1;
        status.error_addr = 40'(next_random());
        status.error_resp = chance(50) ? 2'b10 : 2'b11;
      end
      if (chance(20)) begin
        status.blocks_used++;
      end
      if (chance(10)) begin
        status.entries_dropped += 32'(below(4));
      end
      if (chance(10)) begin
        status.prims_discarded++;
      end
      if (--frame_left == 0) begin
        status.busy = 1'b0;
      end
    end
  endtask

  // COUNTERS
  longint unsigned writes;
  longint unsigned starts_accepted;
  longint unsigned refusals;
  longint unsigned reads;
  longint unsigned resets;
  longint unsigned minimum_resets;
  longint unsigned interrupts;

  task automatic check(input longint unsigned cycle);
    if (reference !== changed) begin
      $display("MISMATCH nqb_reg_axil cycle %0d", cycle);
      $display("  reference %h", reference);
      $display("  new       %h", changed);
      $fatal(1, "compare: nqb_reg_axil differs after %0d cycles", cycle);
    end
  endtask

  logic        start_before = 1'b0;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  pattern_t    bready_pattern;
  pattern_t    rready_pattern;
  pattern_t    scan_pattern;
  int unsigned reset_left = 12;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    toggling = scan_run(seed);
    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      // reset
      if (reset_left > 0) begin
        reset_left--;
        rst_n = 1'b0;
      end else if (below(20000) == 0) begin
        reset_left = reset_length(8) - 1;
        rst_n = 1'b0;
        resets++;
        minimum_resets += reset_left == 7;
      end else begin
        rst_n = 1'b1;
      end

      // master requests, held until their handshake
      if (!rst_n) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
      end else begin
        if (!awvalid && !wvalid && chance(30)) begin
          random_write(awaddr, wdata);
          awvalid = chance(80);
          wvalid  = !awvalid || chance(80);
        end else if (awvalid != wvalid && chance(40)) begin
          awvalid = 1'b1;
          wvalid  = 1'b1;
        end
        if (!arvalid && chance(30)) begin
          araddr  = random_read();
          arvalid = 1'b1;
        end
      end
      bready      = pattern_level(bready_pattern);
      rready      = pattern_level(rready_pattern);
      test_enable = scan_level(toggling, scan_pattern);
      step_core();
      #1;
      check(cycle);

      // handshakes at this edge, applied after it
      aw_done = awvalid && changed.awready;
      w_done  = wvalid && changed.wready;
      ar_done = arvalid && changed.arready;
      if (changed.bvalid && bready && changed.bresp != 2'b00) begin
        refusals++;
      end
      writes += w_done;
      reads += ar_done;
      interrupts += changed.irq;
      starts_accepted += changed.cmd.start_req && !start_before;
      start_before = changed.cmd.start_req;
      clk = 1'b1;
      #1;
      clk = 1'b0;
      awvalid &= !aw_done;
      wvalid &= !w_done;
      arvalid &= !ar_done;
    end
    $display("compare: nqb_reg_axil %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d writes, %0d START accepted, %0d reads, %0d SLVERR responses, %0d cycles with irq",
             writes, starts_accepted, reads, refusals, interrupts);
    $display("compare: %0d resets, %0d of the minimum length, test enable toggling %0d", resets, minimum_resets, toggling);
    $finish;
  end

endmodule
