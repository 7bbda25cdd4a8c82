// Whole block beside the whole 08842b1 block, every port compared in every core cycle.
module newquay_bin_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;

  // INPUTS
  logic                   core_clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   prim_valid = 1'b0;
  logic [255:0]           prim_data = '0;
  logic                   awready;
  logic                   wready;
  logic [1:0]             bresp = '0;
  logic                   bvalid = 1'b0;
  logic [11:0]            s_awaddr = '0;
  logic                   s_awvalid = 1'b0;
  logic [31:0]            s_wdata = '0;
  logic                   s_wvalid = 1'b0;
  logic                   s_bready = 1'b0;
  logic [11:0]            s_araddr = '0;
  logic                   s_arvalid = 1'b0;
  logic                   s_rready = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;

  // OUTPUTS
  typedef struct packed {
    logic                   prim_ready;
    logic [ADDR_W-1:0]      awaddr;
    logic                   awvalid;
    logic [BLOCK_W-1:0]     wdata;
    logic                   wvalid;
    logic                   bready;
    logic                   s_awready;
    logic                   s_wready;
    logic [1:0]             s_bresp;
    logic                   s_bvalid;
    logic                   s_arready;
    logic [31:0]            s_rdata;
    logic [1:0]             s_rresp;
    logic                   s_rvalid;
    logic                   irq;
    logic [SCAN_CHAINS-1:0] scan_out;
  } outputs_t;

  outputs_t reference;
  outputs_t changed;

  // Both blocks in func, scan_en held at 0.
  old_newquay_bin u_ref (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .prim_valid     (prim_valid),
    .prim_ready     (reference.prim_ready),
    .prim_data      (prim_data),
    .m_axi_awaddr   (reference.awaddr),
    .m_axi_awvalid  (reference.awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (reference.wdata),
    .m_axi_wvalid   (reference.wvalid),
    .m_axi_wready   (wready),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (reference.bready),
    .s_axil_awaddr  (s_awaddr),
    .s_axil_awvalid (s_awvalid),
    .s_axil_awready (reference.s_awready),
    .s_axil_wdata   (s_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (s_wvalid),
    .s_axil_wready  (reference.s_wready),
    .s_axil_bresp   (reference.s_bresp),
    .s_axil_bvalid  (reference.s_bvalid),
    .s_axil_bready  (s_bready),
    .s_axil_araddr  (s_araddr),
    .s_axil_arvalid (s_arvalid),
    .s_axil_arready (reference.s_arready),
    .s_axil_rdata   (reference.s_rdata),
    .s_axil_rresp   (reference.s_rresp),
    .s_axil_rvalid  (reference.s_rvalid),
    .s_axil_rready  (s_rready),
    .irq            (reference.irq),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (reference.scan_out)
  );

  newquay_bin u_new (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .prim_valid     (prim_valid),
    .prim_ready     (changed.prim_ready),
    .prim_data      (prim_data),
    .m_axi_awaddr   (changed.awaddr),
    .m_axi_awvalid  (changed.awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (changed.wdata),
    .m_axi_wvalid   (changed.wvalid),
    .m_axi_wready   (wready),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (changed.bready),
    .s_axil_awaddr  (s_awaddr),
    .s_axil_awvalid (s_awvalid),
    .s_axil_awready (changed.s_awready),
    .s_axil_wdata   (s_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (s_wvalid),
    .s_axil_wready  (changed.s_wready),
    .s_axil_bresp   (changed.s_bresp),
    .s_axil_bvalid  (changed.s_bvalid),
    .s_axil_bready  (s_bready),
    .s_axil_araddr  (s_araddr),
    .s_axil_arvalid (s_arvalid),
    .s_axil_arready (changed.s_arready),
    .s_axil_rdata   (changed.s_rdata),
    .s_axil_rresp   (changed.s_rresp),
    .s_axil_rvalid  (changed.s_rvalid),
    .s_axil_rready  (s_rready),
    .irq            (changed.irq),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (changed.scan_out)
  );

  // REGISTER WRITES
  // START carries most weight, then the frame registers with small limits
  // now and then (overflow) and screens of every size including 0, the
  // interrupt registers, and read-only or unused addresses.
  function automatic void random_write(output logic [11:0] address, output logic [31:0] data);
    longint unsigned kind;
    data = 32'(next_random());
    kind = below(100);
    if (kind < 25) begin
      address = 12'h004;
      data    = chance(90) ? 32'd1 : 32'd0;
    end else if (kind < 35) begin
      address = 12'h00C;
    end else if (kind < 42) begin
      address = 12'h010;
    end else if (kind < 50) begin
      address = 12'h01C;
      data    = chance(50) ? 32'(between(0, 60)) : 32'(between(61, 20000));
    end else if (kind < 62) begin
      address = 12'h028;
      data    = chance(60) ? {3'b0, 13'd2048, 3'b0, 13'd4096} : {3'b0, 13'(below(2100)), 3'b0, 13'(below(4200))};
    end else if (kind < 80) begin
      address = 12'(4 * (between(5, 9)));
    end else if (kind < 92) begin
      address = 12'(4 * between(0, 15));
    end else begin
      address = 12'(next_random());
    end
  endfunction

  // COUNTERS
  longint unsigned primitives;
  longint unsigned eof_tokens;
  longint unsigned blocks;
  longint unsigned error_responses;
  longint unsigned lite_writes;
  longint unsigned starts;
  longint unsigned frames_done;
  longint unsigned frames_aborted;
  longint unsigned overflow_frames;
  longint unsigned error_frames;
  longint unsigned core_resets;
  longint unsigned reg_resets;
  longint unsigned both_resets;

  task automatic check(input longint unsigned cycle);
    if (reference !== changed) begin
      $display("MISMATCH newquay_bin cycle %0d", cycle);
      $display("  reference %h", reference);
      $display("  new       %h", changed);
      $fatal(1, "compare: newquay_bin differs after %0d cycles", cycle);
    end
  endtask

  // DRIVERS
  // The AXI4 slave is reset with core_rst_n; it answers every write whose
  // AW and W handshakes are both done, in order, and holds bvalid until
  // bready. The AXI4-Lite master is reset with reg_rst_n.
  longint unsigned aw_count;
  longint unsigned w_count;
  longint unsigned b_count;
  int unsigned     eof_share = 10;
  int unsigned     error_share = 0;
  int unsigned     core_reset_left = 24;
  int unsigned     reg_reset_left = 12;
  logic            busy_before = 1'b0;
  logic            overflow_before = 1'b0;
  logic            error_before = 1'b0;
  bit              reg_edge;
  bit              prim_done;
  bit              aw_done;
  bit              w_done;
  bit              b_done;
  bit              s_aw_done;
  bit              s_w_done;
  bit              s_ar_done;
  pattern_t        prim_pattern;
  pattern_t        aw_pattern;
  pattern_t        w_pattern;
  pattern_t        b_pattern;
  pattern_t        s_b_pattern;
  pattern_t        s_r_pattern;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      reg_edge = cycle % 2 == 0;

      // resets, each alone or both, at the minimum length or longer
      if (core_reset_left > 0) begin
        core_reset_left--;
      end else if (below(60000) == 0) begin
        core_reset_left = reset_length(16);
        core_resets++;
        if (chance(20)) begin
          reg_reset_left = core_reset_left;
          both_resets++;
        end
      end
      if (reg_edge) begin
        if (reg_reset_left > 0) begin
          reg_reset_left--;
        end else if (below(60000) == 0) begin
          reg_reset_left = reset_length(8);
          reg_resets++;
        end
      end
      core_rst_n = core_reset_left == 0;
      reg_rst_n  = reg_reset_left == 0;

      // primitive source, each primitive held until taken
      if (!core_rst_n) begin
        prim_valid = 1'b0;
      end else if (!prim_valid && pattern_level(prim_pattern)) begin
        if (below(20000) == 0) begin
          eof_share = chance(50) ? int'(between(1, 5)) : int'(between(5, 60));
        end
        prim_valid = 1'b1;
        prim_data  = 256'(random_primitive(0));
        prim_data[PRIM_EOF_BIT] = below(1000) < longint'(eof_share);
      end

      // AXI4 slave
      if (below(100000) == 0) begin
        error_share = chance(70) ? 0 : int'(between(1, 20));
      end
      if (!core_rst_n) begin
        aw_count = 0;
        w_count  = 0;
        b_count  = 0;
        awready  = 1'b0;
        wready   = 1'b0;
        bvalid   = 1'b0;
      end else begin
        awready = pattern_level(aw_pattern);
        wready  = pattern_level(w_pattern);
        if (!bvalid && b_count < (aw_count < w_count ? aw_count : w_count) && pattern_level(b_pattern)) begin
          bvalid = 1'b1;
          bresp  = chance(error_share) ? (chance(50) ? 2'b10 : 2'b11) : 2'b00;
        end
      end

      // AXI4-Lite master on the register clock
      if (reg_edge) begin
        if (!reg_rst_n) begin
          s_awvalid = 1'b0;
          s_wvalid  = 1'b0;
          s_arvalid = 1'b0;
        end else begin
          if (!s_awvalid && !s_wvalid && chance(5)) begin
            random_write(s_awaddr, s_wdata);
            s_awvalid = 1'b1;
            s_wvalid  = 1'b1;
          end
          if (!s_arvalid && chance(10)) begin
            s_araddr  = chance(50) ? 12'h008 : 12'(4 * between(0, 16));
            s_arvalid = 1'b1;
          end
        end
        s_bready = pattern_level(s_b_pattern);
        s_rready = pattern_level(s_r_pattern);
      end
      scan_in = SCAN_CHAINS'(next_random());
      #1;
      check(cycle);

      // handshakes at this edge, applied after it
      prim_done = prim_valid && changed.prim_ready;
      aw_done   = changed.awvalid && awready;
      w_done    = changed.wvalid && wready;
      b_done    = bvalid && changed.bready;
      s_aw_done = reg_edge && s_awvalid && changed.s_awready;
      s_w_done  = reg_edge && s_wvalid && changed.s_wready;
      s_ar_done = reg_edge && s_arvalid && changed.s_arready;
      primitives += prim_done && !prim_data[PRIM_EOF_BIT];
      eof_tokens += prim_done && prim_data[PRIM_EOF_BIT];
      blocks += w_done;
      error_responses += b_done && bresp != 2'b00;
      lite_writes += s_w_done;
      starts += reg_edge && u_new.u_regs.start_accept;
      frames_done += busy_before && !u_new.u_frame.busy && !u_new.core_rst;
      frames_aborted += busy_before && u_new.core_rst;
      overflow_frames += u_new.u_frame.overflow && !overflow_before;
      error_frames += u_new.u_axi.error && !error_before;
      busy_before = u_new.u_frame.busy && !u_new.core_rst;
      overflow_before = u_new.u_frame.overflow;
      error_before = u_new.u_axi.error;
      core_clk = 1'b1;
      reg_clk  = reg_edge;
      #1;
      core_clk = 1'b0;
      prim_valid &= !prim_done;
      aw_count += aw_done;
      w_count += w_done;
      b_count += b_done;
      bvalid &= !b_done;
      s_awvalid &= !s_aw_done;
      s_wvalid &= !s_w_done;
      s_arvalid &= !s_ar_done;
    end
    $display("compare: newquay_bin %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d primitives, %0d end-of-frame tokens, %0d START accepted, %0d frames completed, %0d aborted",
             primitives, eof_tokens, starts, frames_done, frames_aborted);
    $display("compare: %0d frames with an overflow, %0d with an error response", overflow_frames, error_frames);
    $display("compare: %0d blocks written, %0d error responses, %0d register writes", blocks, error_responses, lite_writes);
    $display("compare: %0d core resets, %0d register resets, %0d of them together", core_resets, reg_resets, both_resets);
    $finish;
  end

endmodule
