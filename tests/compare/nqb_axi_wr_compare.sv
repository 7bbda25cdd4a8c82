// Write master beside the reference master, every output compared in every cycle.
module nqb_axi_wr_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;
  bit              toggling;

  // INPUTS
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               port_rst;
  logic               rst;
  logic               test_enable = 1'b0;
  logic               frame_start;
  logic               blk_valid = 1'b0;
  logic [BLOCK_W-1:0] blk_data = '0;
  logic [ADDR_W-7:0]  blk_addr = '0;
  logic               awready;
  logic               wready;
  logic [1:0]         bresp = '0;
  logic               bvalid = 1'b0;

  nqb_reset_pipe u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst (port_rst),
    .rst      (rst)
  );

  // OUTPUTS
  typedef struct packed {
    logic               blk_take;
    logic [ADDR_W-1:0]  awaddr;
    logic               awvalid;
    logic [BLOCK_W-1:0] wdata;
    logic               wvalid;
    logic               bready;
    logic               idle;
    logic               error;
    logic [ADDR_W-1:0]  error_addr;
    logic [1:0]         error_resp;
  } outputs_t;

  outputs_t reference;
  outputs_t changed;

  old_nqb_axi_wr u_ref (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .test_enable   (test_enable),
    .frame_start   (frame_start),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_addr      (blk_addr),
    .blk_take      (reference.blk_take),
    .m_axi_awaddr  (reference.awaddr),
    .m_axi_awvalid (reference.awvalid),
    .m_axi_awready (awready),
    .m_axi_wdata   (reference.wdata),
    .m_axi_wvalid  (reference.wvalid),
    .m_axi_wready  (wready),
    .m_axi_bresp   (bresp),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (reference.bready),
    .idle          (reference.idle),
    .error         (reference.error),
    .error_addr    (reference.error_addr),
    .error_resp    (reference.error_resp)
  );

  nqb_axi_wr u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst           (rst),
    .port_rst      (port_rst),
    .test_enable   (test_enable),
    .frame_start   (frame_start),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_addr      (blk_addr),
    .blk_take      (changed.blk_take),
    .m_axi_awaddr  (changed.awaddr),
    .m_axi_awvalid (changed.awvalid),
    .m_axi_awready (awready),
    .m_axi_wdata   (changed.wdata),
    .m_axi_wvalid  (changed.wvalid),
    .m_axi_wready  (wready),
    .m_axi_bresp   (bresp),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (changed.bready),
    .idle          (changed.idle),
    .error         (changed.error),
    .error_addr    (changed.error_addr),
    .error_resp    (changed.error_resp)
  );

  // COUNTERS
  longint unsigned blocks;
  longint unsigned responses;
  longint unsigned error_responses;
  longint unsigned full_cycles;
  longint unsigned limit_cycles;
  longint unsigned resets;
  longint unsigned minimum_resets;

  task automatic check(input longint unsigned cycle);
    if (reference !== changed) begin
      $display("MISMATCH nqb_axi_wr cycle %0d", cycle);
      $display("  reference %h", reference);
      $display("  new       %h", changed);
      $fatal(1, "compare: nqb_axi_wr differs after %0d cycles", cycle);
    end
  endtask

  // SLAVE
  // The interconnect is reset with the core, so it holds its ready low and
  // forgets every write while the port or the logic behind it is in reset.
  // A response follows a write once both its AW and W handshakes are done,
  // in order, and stays valid until bready. Error responses come alone or
  // in runs.
  longint unsigned aw_count;
  longint unsigned w_count;
  longint unsigned b_count;
  int unsigned     error_share = 3;
  pattern_t        aw_pattern;
  pattern_t        w_pattern;
  pattern_t        b_pattern;
  pattern_t        source_pattern;
  pattern_t        scan_pattern;
  int unsigned     reset_left = 20;
  bit              slave_reset;
  bit              aw_done;
  bit              w_done;
  bit              b_done;
  bit              block_taken;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    toggling = scan_run(seed);
    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      // reset of the core domain, 16 cycles at least
      if (reset_left > 0) begin
        reset_left--;
        rst_n = 1'b0;
      end else if (below(20000) == 0) begin
        reset_left = reset_length(16) - 1;
        rst_n = 1'b0;
        resets++;
        minimum_resets += reset_left == 15;
      end else begin
        rst_n = 1'b1;
      end
      slave_reset = !rst_n || port_rst || rst;

      // blocks from the queue, held until taken
      if (rst) begin
        blk_valid = 1'b0;
      end else if (!blk_valid && pattern_level(source_pattern)) begin
        blk_valid = 1'b1;
        for (int k = 0; k < BLOCK_W / 64; k++) begin
          blk_data[64*k +: 64] = next_random();
        end
        blk_addr = 34'(next_random());
      end

      // slave
      if (below(5000) == 0) begin
        error_share = chance(50) ? 0 : int'(between(1, 60));
      end
      if (slave_reset) begin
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
      frame_start = below(3000) == 0;
      test_enable = scan_level(toggling, scan_pattern);
      #1;
      check(cycle);

      // handshakes at this edge, applied after it
      aw_done     = changed.awvalid && awready;
      w_done      = changed.wvalid && wready;
      b_done      = bvalid && changed.bready;
      block_taken = blk_valid && changed.blk_take;
      blocks += block_taken;
      responses += b_done;
      error_responses += b_done && bresp != 2'b00;
      full_cycles += blk_valid && !changed.blk_take;
      limit_cycles += u_new.outstanding == 6'd32;
      clk = 1'b1;
      #1;
      clk = 1'b0;
      aw_count += aw_done;
      w_count += w_done;
      b_count += b_done;
      bvalid &= !b_done;
      blk_valid &= !block_taken;
    end
    $display("compare: nqb_axi_wr %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d blocks, %0d responses, %0d with an error, %0d cycles with a block held back, %0d at 32 outstanding",
             blocks, responses, error_responses, full_cycles, limit_cycles);
    $display("compare: %0d resets, %0d of the minimum length, test enable toggling %0d", resets, minimum_resets, toggling);
    $finish;
  end

endmodule
