// Frame control beside the reference unit, every output compared in every cycle.
module nqb_frame_ctrl_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;
  bit              toggling;

  // INPUTS
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    port_rst;
  logic                    rst;
  logic                    test_enable = 1'b0;
  command_t                cmd = '0;
  logic                    prim_discard;
  logic [BANKS-1:0][1:0]   bank_drop;
  logic [BANKS-1:0]        bank_overflow;
  logic [INDEX_W:0]        blocks_used = '0;
  logic                    axi_error = 1'b0;
  logic [ADDR_W-1:0]       axi_error_addr = '0;
  logic [1:0]              axi_error_resp = '0;
  logic [BANKS-1:0]        bank_done = '0;
  logic                    queue_idle;
  logic                    axi_idle;
  logic [BANKS-1:0][31:0]  head_word;
  logic                    head_ready;

  nqb_reset_pipe u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .port_rst (port_rst),
    .rst      (rst)
  );

  // OUTPUTS
  typedef struct packed {
    core_status_t       status;
    logic               frame_start;
    logic [5:0]         frame_mtw;
    logic [4:0]         frame_mth;
    logic [ADDR_W-7:0]  list_base;
    logic [INDEX_W-1:0] list_limit;
    logic [ADDR_W-7:0]  head_base;
    logic [BANKS-1:0]   head_read;
    logic [5:0]         head_line;
    logic               head_valid;
    logic [BLOCK_W-1:0] head_block;
    logic [4:0]         head_number;
  } outputs_t;

  outputs_t reference;
  outputs_t changed;

  old_nqb_frame_ctrl u_ref (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .cmd            (cmd),
    .status         (reference.status),
    .frame_start    (reference.frame_start),
    .frame_mtw      (reference.frame_mtw),
    .frame_mth      (reference.frame_mth),
    .list_base      (reference.list_base),
    .list_limit     (reference.list_limit),
    .head_base      (reference.head_base),
    .prim_discard   (prim_discard),
    .bank_drop      (bank_drop),
    .bank_overflow  (bank_overflow),
    .blocks_used    (blocks_used),
    .axi_error      (axi_error),
    .axi_error_addr (axi_error_addr),
    .axi_error_resp (axi_error_resp),
    .bank_done      (bank_done),
    .queue_idle     (queue_idle),
    .axi_idle       (axi_idle),
    .head_read      (reference.head_read),
    .head_line      (reference.head_line),
    .head_word      (head_word),
    .head_valid     (reference.head_valid),
    .head_block     (reference.head_block),
    .head_number    (reference.head_number),
    .head_ready     (head_ready)
  );

  nqb_frame_ctrl u_new (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .cmd            (cmd),
    .status         (changed.status),
    .frame_start    (changed.frame_start),
    .frame_mtw      (changed.frame_mtw),
    .frame_mth      (changed.frame_mth),
    .list_base      (changed.list_base),
    .list_limit     (changed.list_limit),
    .head_base      (changed.head_base),
    .prim_discard   (prim_discard),
    .bank_drop      (bank_drop),
    .bank_overflow  (bank_overflow),
    .blocks_used    (blocks_used),
    .axi_error      (axi_error),
    .axi_error_addr (axi_error_addr),
    .axi_error_resp (axi_error_resp),
    .bank_done      (bank_done),
    .queue_idle     (queue_idle),
    .axi_idle       (axi_idle),
    .head_read      (changed.head_read),
    .head_line      (changed.head_line),
    .head_word      (head_word),
    .head_valid     (changed.head_valid),
    .head_block     (changed.head_block),
    .head_number    (changed.head_number),
    .head_ready     (head_ready)
  );

  // SCREEN SIZES
  // Widths and heights of 0, one pixel, either side of a macro-tile
  // boundary, the full screen and beyond it.
  function automatic logic [12:0] random_size(input int full);
    case (below(8))
      0:       return 13'd0;
      1:       return 13'd1;
      2:       return 13'(128 * between(1, 40) + between(-1, 1));
      3:       return 13'(full);
      4:       return 13'(next_random());
      default: return 13'(between(1, full));
    endcase
  endfunction

  // REGISTER SIDE
  // Runs on the register clock, every other core cycle. It raises
  // start_req with parameters that stay stable until start_ack or a core
  // reset is seen, as the frame handshake gives it.
  task automatic step_register_side();
    if (cmd.start_req) begin
      if (changed.status.start_ack || changed.status.in_reset) begin
        cmd.start_req = 1'b0;
      end
    end else if (!changed.status.start_ack && !changed.status.busy && !changed.status.in_reset && chance(20)) begin
      cmd.start_req = 1'b1;
      cmd.params.list_base  = 34'(next_random());
      cmd.params.list_limit = chance(20) ? 28'(below(3)) : 28'(next_random());
      cmd.params.head_base  = 34'(next_random());
      cmd.params.width      = random_size(4096);
      cmd.params.height     = random_size(2048);
    end
  endtask

  // BANKS, QUEUE AND WRITE MASTER
  // Each bank reports done a random time after frame start, and holds it
  // until the next frame start or a reset.
  int unsigned done_left[BANKS];

  task automatic step_core_units();
    if (rst || changed.frame_start) begin
      bank_done = '0;
      for (int b = 0; b < BANKS; b++) begin
        done_left[b] = chance(30) ? int'(between(0, 3)) : int'(between(4, 600));
      end
      if (rst) begin
        blocks_used    = '0;
        axi_error      = 1'b0;
        axi_error_addr = '0;
        axi_error_resp = '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (done_left[b] == 0) begin
          bank_done[b] = 1'b1;
        end else begin
          done_left[b]--;
        end
      end
    end
    if (changed.frame_start) begin
      blocks_used = '0;
      axi_error   = 1'b0;
    end else if (chance(20)) begin
      blocks_used++;
    end
    if (!axi_error && chance(1)) begin
      axi_error      = 1'b1;
      axi_error_addr = 40'(next_random());
      axi_error_resp = chance(50) ? 2'b10 : 2'b11;
    end
    prim_discard  = chance(20);
    bank_overflow = chance(2) ? 8'(1 << below(8)) : '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_drop[b] = chance(5) ? 2'(next_random()) : 2'b00;
      head_word[b] = 32'(next_random());
    end
  endtask

  // COUNTERS
  longint unsigned frames;
  longint unsigned head_blocks;
  longint unsigned resets;
  longint unsigned minimum_resets;
  longint unsigned empty_screens;

  task automatic check(input longint unsigned cycle);
    if (reference !== changed) begin
      $display("MISMATCH nqb_frame_ctrl cycle %0d", cycle);
      $display("  reference %h", reference);
      $display("  new       %h", changed);
      $fatal(1, "compare: nqb_frame_ctrl differs after %0d cycles", cycle);
    end
  endtask

  pattern_t    ready_pattern;
  pattern_t    queue_pattern;
  pattern_t    axi_pattern;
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
      end else if (below(30000) == 0) begin
        reset_left = reset_length(16) - 1;
        rst_n = 1'b0;
        resets++;
        minimum_resets += reset_left == 15;
      end else begin
        rst_n = 1'b1;
      end

      if (cycle % 2 == 0) begin
        step_register_side();
      end
      step_core_units();
      queue_idle  = pattern_level(queue_pattern);
      axi_idle    = pattern_level(axi_pattern);
      head_ready  = pattern_level(ready_pattern);
      test_enable = scan_level(toggling, scan_pattern);
      #1;
      check(cycle);

      frames += changed.frame_start;
      empty_screens += changed.frame_start && (changed.frame_mtw == 0 || changed.frame_mth == 0);
      head_blocks += changed.head_valid && head_ready;
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end
    $display("compare: nqb_frame_ctrl %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d frames, %0d of them on an empty screen, %0d head blocks", frames, empty_screens, head_blocks);
    $display("compare: %0d resets, %0d of the minimum length, test enable toggling %0d", resets, minimum_resets, toggling);
    $finish;
  end

endmodule
