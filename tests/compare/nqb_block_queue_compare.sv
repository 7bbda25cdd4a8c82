// Block queue beside the reference queue, every output compared in every cycle.
module nqb_block_queue_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;
  bit              toggling;

  // INPUTS
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          port_rst;
  logic                          rst;
  logic                          test_enable = 1'b0;
  logic [ADDR_W-7:0]             list_base = '0;
  logic [ADDR_W-7:0]             head_base = '0;
  logic [BANKS-1:0]              flush_valid = '0;
  logic [BANKS-1:0][BLOCK_W-1:0] flush_block = '0;
  logic [BANKS-1:0][INDEX_W-1:0] flush_index = '0;
  logic                          head_valid = 1'b0;
  logic [BLOCK_W-1:0]            head_block = '0;
  logic [4:0]                    head_number = '0;
  logic                          blk_take;

  nqb_reset_pipe u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst (port_rst),
    .rst      (rst)
  );

  // OUTPUTS
  typedef struct packed {
    logic [BANKS-1:0]   flush_ready;
    logic               head_ready;
    logic               blk_valid;
    logic [BLOCK_W-1:0] blk_data;
    logic [ADDR_W-7:0]  blk_addr;
    logic               idle;
  } outputs_t;

  outputs_t reference;
  outputs_t changed;

  old_nqb_block_queue u_ref (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .list_base   (list_base),
    .head_base   (head_base),
    .flush_valid (flush_valid),
    .flush_block (flush_block),
    .flush_index (flush_index),
    .flush_ready (reference.flush_ready),
    .head_valid  (head_valid),
    .head_block  (head_block),
    .head_number (head_number),
    .head_ready  (reference.head_ready),
    .blk_valid   (reference.blk_valid),
    .blk_data    (reference.blk_data),
    .blk_addr    (reference.blk_addr),
    .blk_take    (blk_take),
    .idle        (reference.idle)
  );

  nqb_block_queue u_new (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .list_base   (list_base),
    .head_base   (head_base),
    .flush_valid (flush_valid),
    .flush_block (flush_block),
    .flush_index (flush_index),
    .flush_ready (changed.flush_ready),
    .head_valid  (head_valid),
    .head_block  (head_block),
    .head_number (head_number),
    .head_ready  (changed.head_ready),
    .blk_valid   (changed.blk_valid),
    .blk_data    (changed.blk_data),
    .blk_addr    (changed.blk_addr),
    .blk_take    (blk_take),
    .idle        (changed.idle)
  );

  function automatic logic [BLOCK_W-1:0] random_block();
    logic [BLOCK_W-1:0] block;
    for (int k = 0; k < BLOCK_W / 64; k++) begin
      block[64*k +: 64] = next_random();
    end
    return block;
  endfunction

  // COUNTERS
  longint unsigned flushes;
  longint unsigned heads;
  longint unsigned taken;
  longint unsigned full_cycles;
  longint unsigned frames;
  longint unsigned resets;
  longint unsigned minimum_resets;

  task automatic check(input longint unsigned cycle);
    if (reference !== changed) begin
      $display("MISMATCH nqb_block_queue cycle %0d", cycle);
      $display("  reference %h", reference);
      $display("  new       %h", changed);
      $fatal(1, "compare: nqb_block_queue differs after %0d cycles", cycle);
    end
  endtask

  // FRAME MODEL
  // A frame sends full blocks from the banks, each held until its flush
  // ready, then the 32 head blocks in order, each held until head_ready.
  // The bases change only between frames, as the frame copy does.
  bit              in_heads;
  int unsigned     frame_left = 0;
  int unsigned     bank_rate = 20;
  logic [BANKS-1:0] flush_done;
  bit              head_done;
  pattern_t        take_pattern;
  pattern_t        scan_pattern;
  int unsigned     reset_left = 20;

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

      // banks and frame control, held in reset with the queue
      if (rst) begin
        flush_valid = '0;
        head_valid  = 1'b0;
        in_heads    = 1'b0;
        frame_left  = 0;
      end else if (!in_heads) begin
        if (frame_left == 0 && flush_valid == '0) begin
          frame_left = chance(20) ? int'(between(0, 10)) : int'(between(10, 5000));
          bank_rate  = chance(50) ? int'(between(1, 6)) : int'(between(1, 60));
          list_base  = 34'(next_random());
          head_base  = 34'(next_random());
          frames++;
        end else if (frame_left == 1 && flush_valid == '0) begin
          in_heads    = 1'b1;
          head_number = '0;
          frame_left  = 0;
        end else if (frame_left > 1) begin
          frame_left--;
          for (int b = 0; b < BANKS; b++) begin
            if (!flush_valid[b] && chance(bank_rate)) begin
              flush_valid[b] = 1'b1;
              flush_block[b] = random_block();
              flush_index[b] = 28'(next_random());
            end
          end
        end
      end
      if (in_heads && !head_valid && chance(60)) begin
        head_valid = 1'b1;
        head_block = random_block();
      end
      test_enable = scan_level(toggling, scan_pattern);
      #1;
      blk_take = changed.blk_valid && pattern_level(take_pattern);
      #1;
      check(cycle);

      // handshakes at this edge, applied after it
      flush_done = flush_valid & changed.flush_ready;
      head_done  = head_valid && changed.head_ready;
      flushes += $countones(flush_done);
      heads += head_done;
      taken += blk_take;
      full_cycles += u_new.queue_count == 7'd64;
      clk = 1'b1;
      #1;
      clk = 1'b0;
      flush_valid &= ~flush_done;
      if (head_done) begin
        head_valid = 1'b0;
        if (head_number == 5'd31) begin
          in_heads = 1'b0;
        end else begin
          head_number++;
        end
      end
    end
    $display("compare: nqb_block_queue %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d frames, %0d blocks flushed, %0d head blocks, %0d taken, %0d cycles with the queue full",
             frames, flushes, heads, taken, full_cycles);
    $display("compare: %0d resets, %0d of the minimum length, test enable toggling %0d", resets, minimum_resets, toggling);
    $finish;
  end

endmodule
