// Merge bank beside the reference bank, every output compared in every cycle.
module nqb_merge_bank_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;
  bit              toggling;

  // INPUTS
  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic                              port_rst;
  logic                              rst;
  logic                              test_enable = 1'b0;
  logic                              frame_start = 1'b0;
  logic                              in_valid = 1'b0;
  logic                              in_eof = 1'b0;
  logic [5:0]                        in_line = '0;
  logic [ENTRY_W-1:0]                in_entry = '0;
  logic                              flush_ready;
  logic                              head_read = 1'b0;
  logic [5:0]                        head_line = '0;
  logic [INDEX_W-1:0]                list_limit = '0;

  nqb_reset_pipe u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst (port_rst),
    .rst      (rst)
  );

  // OUTPUTS
  typedef struct packed {
    logic               in_ready;
    logic [1:0]         alloc_take;
    logic               alloc_want;
    logic               flush_valid;
    logic [BLOCK_W-1:0] flush_block;
    logic [INDEX_W-1:0] flush_index;
    logic               done;
    logic [31:0]        head_word;
    logic [1:0]         drop;
    logic               overflow;
  } outputs_t;

  outputs_t reference;
  outputs_t changed;

  // ALLOCATOR
  // The unchanged allocator serves the new bank as bank 0, and both banks
  // see its answers. They take the same indices until they first differ,
  // and that cycle is a mismatch.
  logic [BANKS-1:0][1:0]             alloc_take;
  logic [BANKS-1:0]                  alloc_want;
  logic [BANKS-1:0][1:0]             alloc_token;
  logic                              alloc_exhausted;
  logic [BANKS-1:0][1:0][INDEX_W-1:0] alloc_index;
  logic [INDEX_W:0]                  blocks_used;

  always_comb begin
    alloc_take    = '0;
    alloc_want    = '0;
    alloc_take[0] = changed.alloc_take;
    alloc_want[0] = changed.alloc_want;
  end

  nqb_block_alloc u_alloc (
    .clk         (clk),
    .rst         (rst),
    .frame_start (frame_start),
    .list_limit  (list_limit),
    .take        (alloc_take),
    .want        (alloc_want),
    .token       (alloc_token),
    .exhausted   (alloc_exhausted),
    .index       (alloc_index),
    .blocks_used (blocks_used)
  );

  old_nqb_merge_bank u_ref (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .frame_start     (frame_start),
    .in_valid        (in_valid),
    .in_eof          (in_eof),
    .in_line         (in_line),
    .in_entry        (in_entry),
    .in_ready        (reference.in_ready),
    .alloc_token     (alloc_token[0]),
    .alloc_exhausted (alloc_exhausted),
    .alloc_index     (alloc_index[0]),
    .alloc_take      (reference.alloc_take),
    .alloc_want      (reference.alloc_want),
    .flush_valid     (reference.flush_valid),
    .flush_block     (reference.flush_block),
    .flush_index     (reference.flush_index),
    .flush_ready     (flush_ready),
    .done            (reference.done),
    .head_read       (head_read),
    .head_line       (head_line),
    .head_word       (reference.head_word),
    .drop            (reference.drop),
    .overflow        (reference.overflow)
  );

  nqb_merge_bank u_new (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .frame_start     (frame_start),
    .in_valid        (in_valid),
    .in_eof          (in_eof),
    .in_line         (in_line),
    .in_entry        (in_entry),
    .in_ready        (changed.in_ready),
    .alloc_token     (alloc_token[0]),
    .alloc_exhausted (alloc_exhausted),
    .alloc_index     (alloc_index[0]),
    .alloc_take      (changed.alloc_take),
    .alloc_want      (changed.alloc_want),
    .flush_valid     (changed.flush_valid),
    .flush_block     (changed.flush_block),
    .flush_index     (changed.flush_index),
    .flush_ready     (flush_ready),
    .done            (changed.done),
    .head_read       (head_read),
    .head_line       (head_line),
    .head_word       (changed.head_word),
    .drop            (changed.drop),
    .overflow        (changed.overflow)
  );

  // ENTRIES
  // Lines repeat often, so that entries forward through the merge and out
  // registers, fill blocks and evict; the working set changes now and then.
  logic [5:0] working[4];

  function automatic logic [5:0] random_line();
    if (chance(40)) begin
      return in_line;
    end
    if (chance(70)) begin
      return working[below(4)];
    end
    return 6'(next_random());
  endfunction

  // COUNTERS
  longint unsigned frames;
  longint unsigned entries;
  longint unsigned blocks;
  longint unsigned drops;
  longint unsigned overflows;
  longint unsigned head_reads;
  longint unsigned resets;
  longint unsigned minimum_resets;

  task automatic check(input longint unsigned cycle);
    if (reference !== changed) begin
      $display("MISMATCH nqb_merge_bank cycle %0d", cycle);
      $display("  reference %h", reference);
      $display("  new       %h", changed);
      $fatal(1, "compare: nqb_merge_bank differs after %0d cycles", cycle);
    end
  endtask

  // FRAME MODEL
  // Idle, then frame start with a new region limit (small ones overflow),
  // entries, the end-of-frame token, the sweep, head reads once the bank
  // is done, and idle again. A reset can fall anywhere.
  typedef enum {IDLE, ENTRIES, SWEEP, HEADS} step_t;

  step_t       step = IDLE;
  int unsigned left = 10;
  bit          entry_done;
  pattern_t    valid_pattern;
  pattern_t    flush_pattern;
  pattern_t    scan_pattern;
  int unsigned reset_left = 20;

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
      end else if (below(40000) == 0) begin
        reset_left = reset_length(16) - 1;
        rst_n = 1'b0;
        resets++;
        minimum_resets += reset_left == 15;
      end else begin
        rst_n = 1'b1;
      end

      frame_start = 1'b0;
      head_read   = 1'b0;
      if (rst) begin
        step     = IDLE;
        left     = int'(between(0, 20));
        in_valid = 1'b0;
      end else begin
        unique case (step)
          IDLE: begin
            if (left == 0) begin
              frame_start = 1'b1;
              list_limit  = chance(30) ? 28'(between(0, 40)) : (chance(50) ? 28'(between(41, 2000)) : 28'hfffffff);
              for (int k = 0; k < 4; k++) begin
                working[k] = 6'(next_random());
              end
              step = ENTRIES;
              left = chance(10) ? int'(between(0, 3)) : int'(between(4, 3000));
              frames++;
            end else begin
              left--;
            end
          end
          ENTRIES: begin
            if (!in_valid && pattern_level(valid_pattern)) begin
              in_valid = 1'b1;
              in_eof   = left == 0;
              in_line  = random_line();
              in_entry = {32'(next_random()), next_random()};
              if (chance(1)) begin
                working[below(4)] = 6'(next_random());
              end
            end
          end
          SWEEP: begin
            if (changed.done) begin
              step = HEADS;
              left = chance(50) ? int'(between(0, 70)) : int'(between(70, 400));
            end
          end
          HEADS: begin
            if (left == 0) begin
              step = IDLE;
              left = int'(between(0, 30));
            end else begin
              left--;
              head_read = chance(60);
              head_line = 6'(next_random());
            end
          end
        endcase
      end
      flush_ready = pattern_level(flush_pattern);
      test_enable = scan_level(toggling, scan_pattern);
      #1;
      check(cycle);

      // handshakes at this edge, applied after it
      entry_done = in_valid && changed.in_ready;
      entries += entry_done && !in_eof;
      blocks += changed.flush_valid && flush_ready;
      drops += $countones(changed.drop);
      overflows += changed.overflow;
      head_reads += head_read && changed.done;
      clk = 1'b1;
      #1;
      clk = 1'b0;
      if (entry_done && step == ENTRIES) begin
        in_valid = 1'b0;
        if (in_eof) begin
          in_eof = 1'b0;
          step   = SWEEP;
        end else begin
          left--;
        end
      end
    end
    $display("compare: nqb_merge_bank %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d frames, %0d entries, %0d blocks flushed, %0d entries dropped, %0d overflow events, %0d head reads",
             frames, entries, blocks, drops, overflows, head_reads);
    $display("compare: %0d resets, %0d of the minimum length, test enable toggling %0d", resets, minimum_resets, toggling);
    $finish;
  end

endmodule
