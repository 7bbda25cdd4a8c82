// Walker beside the reference walker, both fed by the reference setup, every output compared in every cycle.
module nqb_mt_walk_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;

  // STREAM INTO SETUP
  // The stream holds a primitive until setup takes it, as the input buffer does.
  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic [5:0]            frame_mtw = 6'd32;
  logic [4:0]            frame_mth = 5'd16;
  logic                  in_valid = 1'b0;
  logic [PRIM_EOF_BIT:0] in_data = '0;
  logic                  grp_ready = 1'b0;

  logic                  setup_valid;
  walk_prim_t            setup_prim;
  walk_window_t [2:0]    setup_window;
  logic                  setup_discard;

  // Scan shift is not a function of the RTL, so the test enables stay low.
  old_nqb_edge_setup u_setup (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .frame_mtw    (frame_mtw),
    .frame_mth    (frame_mth),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .advance      (ref_out.prim_take),
    .prim_discard (setup_discard),
    .out_valid    (setup_valid),
    .out_prim     (setup_prim),
    .out_window   (setup_window)
  );

  // WALKERS
  typedef struct packed {
    logic                                  prim_take;
    logic                                  lane_advance;
    logic [LANES-1:0]                      lane_valid;
    logic [LANES-1:0][MT_W-1:0]            lane_mt;
    logic [LANES-1:0][2:0][COARSE_R_W-1:0] lane_reduced;
    logic [2:0][7:0][COARSE_T_W-1:0]       row_terms;
    logic [2:0][7:0][COARSE_T_W-1:0]       column_terms;
    logic [PRIM_ID_W-1:0]                  lane_prim_id;
    logic                                  lane_out_enable;
    logic                                  lane_out_from_skid;
    logic                                  lane_skid_enable;
    logic                                  grp_valid;
    logic                                  grp_eof;
  } walk_out_t;

  walk_out_t ref_out;
  walk_out_t new_out;

  old_nqb_mt_walk u_ref (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .setup_valid        (setup_valid),
    .setup_prim         (setup_prim),
    .setup_window       (setup_window),
    .prim_take          (ref_out.prim_take),
    .lane_advance       (ref_out.lane_advance),
    .lane_valid         (ref_out.lane_valid),
    .lane_mt            (ref_out.lane_mt),
    .lane_reduced       (ref_out.lane_reduced),
    .row_terms          (ref_out.row_terms),
    .column_terms       (ref_out.column_terms),
    .lane_prim_id       (ref_out.lane_prim_id),
    .lane_out_enable    (ref_out.lane_out_enable),
    .lane_out_from_skid (ref_out.lane_out_from_skid),
    .lane_skid_enable   (ref_out.lane_skid_enable),
    .grp_valid          (ref_out.grp_valid),
    .grp_ready          (grp_ready),
    .grp_eof            (ref_out.grp_eof)
  );

  nqb_mt_walk u_new (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .setup_valid        (setup_valid),
    .setup_prim         (setup_prim),
    .setup_window       (setup_window),
    .prim_take          (new_out.prim_take),
    .lane_advance       (new_out.lane_advance),
    .lane_valid         (new_out.lane_valid),
    .lane_mt            (new_out.lane_mt),
    .lane_reduced       (new_out.lane_reduced),
    .row_terms          (new_out.row_terms),
    .column_terms       (new_out.column_terms),
    .lane_prim_id       (new_out.lane_prim_id),
    .lane_out_enable    (new_out.lane_out_enable),
    .lane_out_from_skid (new_out.lane_out_from_skid),
    .lane_skid_enable   (new_out.lane_skid_enable),
    .grp_valid          (new_out.grp_valid),
    .grp_ready          (grp_ready),
    .grp_eof            (new_out.grp_eof)
  );

  // COUNTERS
  longint unsigned walked;
  longint unsigned windows;
  longint unsigned groups;
  longint unsigned entries;
  longint unsigned partial;
  longint unsigned stalled;
  longint unsigned tokens;
  longint unsigned resets;
  longint unsigned case_count[CASES];
  longint unsigned empty_screen;

  // Directed cases taken, and primitives taken on an empty screen.
  task automatic count_cases(input logic [PRIM_EOF_BIT:0] data);
    logic [CASES-1:0] cases;
    cases = primitive_cases(data);
    for (int k = 0; k < CASES; k++) begin
      case_count[k] += cases[k];
    end
    empty_screen += !data[PRIM_EOF_BIT] && (frame_mtw == 0 || frame_mth == 0);
  endtask

  task automatic check(input longint unsigned cycle);
    if (ref_out !== new_out) begin
      $display("MISMATCH nqb_mt_walk cycle %0d", cycle);
      $display("  reference %h", ref_out);
      $display("  new       %h", new_out);
      $fatal(1, "compare: nqb_mt_walk differs after %0d cycles", cycle);
    end
  endtask

  pattern_t valid_pattern;
  pattern_t ready_pattern;
  int       eof_percent = 1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("directed=%d", directed_percent));
    seed_random(seed);
    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      // inputs for this cycle
      if (rst) begin
        rst = chance(40);
      end else if (below(50000) == 0) begin
        rst = 1'b1;
        resets++;
      end
      if (below(20000) == 0) begin
        random_screen(frame_mtw, frame_mth);
        eof_percent = int'(below(4));
      end
      if (rst || !in_valid || ref_out.prim_take) begin
        in_valid = pattern_level(valid_pattern);
        in_data  = random_primitive(eof_percent);
      end
      grp_ready = pattern_level(ready_pattern);
      #1;
      check(cycle);
      if (!rst && in_valid && ref_out.prim_take) begin
        count_cases(in_data);
      end
      if (!rst) begin
        walked  += ref_out.prim_take & u_ref.prim_valid;
        tokens  += ref_out.prim_take & u_ref.prim_valid & u_ref.prim.eof;
        windows += u_ref.step;
        groups  += ref_out.grp_valid & grp_ready;
        entries += $countones(ref_out.lane_valid & {LANES{ref_out.lane_advance}});
        partial += u_ref.w2_more & ref_out.lane_advance;
        stalled += ref_out.grp_valid & ~grp_ready;
      end
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end
    $display("compare: nqb_mt_walk %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d primitives walked (%0d tokens), %0d further windows, %0d groups, %0d macro-tiles issued",
             walked, tokens, windows, groups, entries);
    $display("compare: %0d cycles of partial issue, %0d cycles of a stalled group, %0d resets", partial, stalled, resets);
    $display("compare: directed cases taken: %0d at 2**21, %0d at -2**21-1, %0d with |D| 1..255, %0d with A = -2048 * 2**s, %0d on an empty screen",
             case_count[CASE_ABOVE_RANGE], case_count[CASE_BELOW_RANGE], case_count[CASE_SMALL_AREA],
             case_count[CASE_A_LIMIT], empty_screen);
    $finish;
  end

endmodule
