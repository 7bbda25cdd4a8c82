// Macro-tile walker: first-level test of each 4x2 window and issue to the lanes.
module nqb_mt_walk
  import nqb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,
  input  logic                                  setup_valid,
  input  walk_prim_t                            setup_prim,
  input  walk_window_t [2:0]                    setup_window,
  output logic                                  prim_take,           // setup moves
  output logic                                  lane_advance,
  output logic [LANES-1:0]                      lane_valid,
  output logic [LANES-1:0][MT_W-1:0]            lane_mt,
  output logic [LANES-1:0][2:0][COARSE_R_W-1:0] lane_reduced,
  output logic [2:0][7:0][COARSE_T_W-1:0]       row_terms,
  output logic [2:0][7:0][COARSE_T_W-1:0]       column_terms,
  output logic [PRIM_ID_W-1:0]                  lane_prim_id,
  output logic                                  lane_out_enable,
  output logic                                  lane_out_from_skid,
  output logic                                  lane_skid_enable,
  output logic                                  grp_valid,
  input  logic                                  grp_ready,
  output logic                                  grp_eof
);

  localparam int SUM_W   = WALK_OFF_W + 3;
  localparam int A_RED_W = 12;

  function automatic logic [COARSE_R_W-1:0] saturate_reduced(input logic [SUM_W-16:0] value);
    if (value[SUM_W-16:COARSE_R_W-1] == '0 || value[SUM_W-16:COARSE_R_W-1] == '1) begin
      return value[COARSE_R_W-1:0];
    end
    return {value[SUM_W-16], {(COARSE_R_W-1){~value[SUM_W-16]}}};
  endfunction

  // Odd multiples of a reduced coefficient, registered in place of its eight
  // tile terms; the terms are picked from them after the register.
  typedef struct packed {
    logic                  positive;
    logic [COARSE_T_W-1:0] one;
    logic [COARSE_T_W-1:0] three;
    logic [COARSE_T_W-1:0] five;
    logic [COARSE_T_W-1:0] seven;
  } multiples_t;

  function automatic multiples_t multiples_of(input logic [A_RED_W-1:0] a);
    multiples_t m;
    m.positive = ~a[A_RED_W-1];
    m.one      = COARSE_T_W'($signed(a));
    m.three    = COARSE_T_W'($signed({a, 1'b0})) + COARSE_T_W'($signed(a));
    m.five     = COARSE_T_W'($signed({a, 2'b0})) + COARSE_T_W'($signed(a));
    m.seven    = COARSE_T_W'($signed({a, 3'b0})) - COARSE_T_W'($signed(a));
    return m;
  endfunction

  // Term i is a * (i + 1) when a is not negative (the trivial-reject corner), else a * i.
  function automatic logic [7:0][COARSE_T_W-1:0] tile_terms(input multiples_t m);
    logic [8:0][COARSE_T_W-1:0] multiple;
    logic [7:0][COARSE_T_W-1:0] terms;
    multiple[0] = '0;
    multiple[1] = m.one;
    multiple[2] = {m.one[COARSE_T_W-2:0], 1'b0};
    multiple[3] = m.three;
    multiple[4] = {m.one[COARSE_T_W-3:0], 2'b0};
    multiple[5] = m.five;
    multiple[6] = {m.three[COARSE_T_W-2:0], 1'b0};
    multiple[7] = m.seven;
    multiple[8] = {m.one[COARSE_T_W-4:0], 3'b0};
    for (int i = 0; i < 8; i++) begin
      terms[i] = m.positive ? multiple[i+1] : multiple[i];
    end
    return terms;
  endfunction

  // PIPELINE CONTROL
  // The group output has a skid register, so every enable below starts from flops.
  logic       advance;
  logic       upstream_advance;
  logic       w2_more;
  logic       skid_valid;
  logic       prim_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  walk_prim_t prim;                          // single_window is read before the register
  /* verilator lint_on UNUSEDSIGNAL */
  logic       last_window;
  logic       busy;
  logic       step;

  assign advance          = ~skid_valid;
  assign upstream_advance = advance & ~w2_more;
  assign busy             = prim_valid & ~last_window;
  assign prim_take        = upstream_advance & ~busy;
  assign step             = upstream_advance & busy;
  assign lane_advance     = advance;

  // WINDOW POSITION
  // Position, row end and last window are loaded with each primitive, so the
  // step logic starts from flops.
  logic [2:0] wx;
  logic [2:0] wy;
  logic       row_end;
  logic [2:0] next_wx;
  logic [2:0] next_wy;

  assign next_wx = row_end ? prim.wx_lo : wx + 3'd1;
  assign next_wy = row_end ? wy + 3'd1 : wy;

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_valid <= 1'b0;
    end else if (prim_take) begin
      prim_valid <= setup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prim_take) begin
      wx          <= setup_prim.wx_lo;
      wy          <= setup_prim.wy_lo;
      row_end     <= setup_prim.single_column;
      last_window <= setup_prim.single_window;
    end else if (step) begin
      wx          <= next_wx;
      wy          <= next_wy;
      row_end     <= next_wx == prim.wx_hi;
      last_window <= next_wx == prim.wx_hi && next_wy == prim.wy_hi;
    end
  end

  // PRIMITIVE AND WINDOW EDGE VALUES
  // The window registers follow the current window. The row registers take
  // the first window of the primitive and move down one row during the first
  // step along it, so that they hold the first window of the next row by the
  // first row end. A primitive one window wide steps down with the along adder.
  walk_window_t [2:0]             window;
  walk_window_t [2:0]             window_next;
  logic [2:0][1:0][WALK_U_W-1:0]  next_row;
  logic                           row_pending;
  logic [2:0][WALK_U_W-1:0]       along_step;
  logic [2:0][1:0][WALK_U_W-1:0]  along_u;
  logic [2:0][1:0][WALK_H_W-1:0]  along_h;
  logic [2:0][1:0][WALK_H_W-1:0]  next_row_h;
  logic                           use_next_row;

  assign use_next_row = row_end & ~prim.single_column;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      if (prim.single_column) begin
        along_step[e] = WALK_U_W'($signed({prim.edges[e].bu, 8'd0}));
      end else begin
        along_step[e] = WALK_U_W'($signed({prim.edges[e].au, 9'd0}));
      end
      along_u[e][0] = window[e].u0 + along_step[e];
      along_u[e][1] = window[e].u1 + along_step[e];
      for (int dy = 0; dy < 2; dy++) begin
        along_h[e][dy]    = walk_clamp(along_u[e][dy][WALK_U_W-1:11]);
        next_row_h[e][dy] = walk_clamp(next_row[e][dy][WALK_U_W-1:11]);
      end
      if (prim_take) begin
        window_next[e] = setup_window[e];
      end else begin
        window_next[e].u0 = use_next_row ? next_row[e][0] : along_u[e][0];
        window_next[e].u1 = use_next_row ? next_row[e][1] : along_u[e][1];
        window_next[e].h0 = use_next_row ? next_row_h[e][0] : along_h[e][0];
        window_next[e].h1 = use_next_row ? next_row_h[e][1] : along_h[e][1];
      end
    end
  end

  logic prim_clk;
  logic window_clk;
  logic row_clk;

  nqb_clock_gate u_prim_gate (
    .clk         (clk),
    .enable      (prim_take & setup_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (prim_clk)
  );

  nqb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (prim_take & setup_valid | step),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  nqb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (prim_take & setup_valid | step & (row_pending | use_next_row)),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge prim_clk) begin
    prim <= setup_prim;
  end

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  always_ff @(posedge row_clk) begin
    for (int e = 0; e < 3; e++) begin
      if (prim_take) begin
        next_row[e][0] <= setup_window[e].u0;
        next_row[e][1] <= setup_window[e].u1;
      end else begin
        next_row[e][0] <= next_row[e][0] + WALK_U_W'($signed({prim.edges[e].bu, 8'd0}));
        next_row[e][1] <= next_row[e][1] + WALK_U_W'($signed({prim.edges[e].bu, 8'd0}));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prim_take) begin
      row_pending <= 1'b1;
    end else if (step) begin
      row_pending <= 1'b0;
    end
  end

  // FIRST-LEVEL TEST
  // Position p = 4*dy + dx of the window is macro-tile (4*wx + dx, 2*wy + dy).
  logic [3:0]                               inside_x;
  logic [1:0]                               inside_y;
  logic [WINDOWS-1:0]                       pass;
  logic [WINDOWS-1:0][2:0][COARSE_R_W-1:0]  reduced;
  logic [WALK_OFF_W+1:0]                    scaled;
  logic [WALK_OFF_W-1:0]                    value_offset;
  logic [SUM_W-1:0]                         test_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_W-1:0]                         value_sum;       // bits 14:0 only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                               pass_count;
  logic [WINDOWS-1:0][2:0]                  rank;            // passing positions before p

  always_comb begin
    for (int dx = 0; dx < 4; dx++) begin
      inside_x[dx] = (wx != prim.wx_lo || 2'(dx) >= prim.mx_lo) && (wx != prim.wx_hi || 2'(dx) <= prim.mx_hi);
    end
    for (int dy = 0; dy < 2; dy++) begin
      inside_y[dy] = (wy != prim.wy_lo || 1'(dy) >= prim.my_lo) && (wy != prim.wy_hi || 1'(dy) <= prim.my_hi);
    end
    scaled       = '0;
    value_offset = '0;
    test_sum     = '0;
    value_sum    = '0;
    for (int p = 0; p < WINDOWS; p++) begin
      pass[p] = inside_x[p%4] & inside_y[p/4] & ~prim.eof;
      for (int e = 0; e < 3; e++) begin
        if (p / 4 == 0) begin
          scaled = {window[e].h0, window[e].u0[10:0]};
        end else begin
          scaled = {window[e].h1, window[e].u1[10:0]};
        end
        if (p % 4 == 0) begin
          value_offset = WALK_OFF_W'({prim.edges[e].shifted, 19'd0});
        end else begin
          value_offset = prim.edges[e].value_offset[p%4];
        end
        test_sum      = SUM_W'($signed(scaled)) + SUM_W'($signed(prim.edges[e].test_offset[p%4]));
        value_sum     = SUM_W'($signed(scaled)) + SUM_W'($signed(value_offset));
        pass[p]       = pass[p] & ~test_sum[SUM_W-1];
        reduced[p][e] = saturate_reduced(value_sum[SUM_W-1:15]);
      end
    end
    pass_count = '0;
    for (int p = 0; p < WINDOWS; p++) begin
      rank[p]    = pass_count[2:0];
      pass_count = pass_count + 4'(pass[p]);
    end
  end

  // WINDOW REGISTER
  logic                                     w2_valid;
  logic                                     w2_eof;
  logic [PRIM_ID_W-1:0]                     w2_id;
  logic [2:0]                               w2_wx;
  logic [2:0]                               w2_wy;
  logic [WINDOWS-1:0]                       w2_remaining;
  logic [WINDOWS-1:0][2:0]                  w2_rank;
  logic [WINDOWS-1:0][2:0][COARSE_R_W-1:0]  w2_reduced;
  logic [2:0][A_RED_W-1:0]                  w2_a;
  logic [2:0][A_RED_W-1:0]                  w2_b;
  logic                                     w2_clk;
  logic [WINDOWS-1:0]                       issued;
  logic [WINDOWS-1:0]                       left;
  logic                                     more_left;

  nqb_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (upstream_advance & prim_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_eof     <= prim.eof;
    w2_id      <= prim.prim_id;
    w2_wx      <= wx;
    w2_wy      <= wy;
    w2_reduced <= reduced;
    for (int e = 0; e < 3; e++) begin
      w2_a[e] <= prim.edges[e].au[SCALED_W-1:SCALED_W-A_RED_W];
      w2_b[e] <= prim.edges[e].bu[SCALED_W-1:SCALED_W-A_RED_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w2_valid     <= 1'b0;
      w2_remaining <= '0;
      w2_more      <= 1'b0;
    end else if (upstream_advance) begin
      w2_valid     <= prim_valid;
      w2_remaining <= prim_valid ? pass : '0;
      w2_more      <= prim_valid && pass_count > 4'(LANES);
    end else if (advance) begin
      w2_remaining <= left;
      w2_more      <= more_left;
    end
  end

  // Ranks move down by LANES with each partial issue.
  always_ff @(posedge clk) begin
    if (upstream_advance) begin
      w2_rank <= rank;
    end else if (advance) begin
      for (int p = 0; p < WINDOWS; p++) begin
        w2_rank[p] <= w2_rank[p] - 3'(LANES);
      end
    end
  end

  // ISSUE
  // Lane l takes the l-th passing position in raster order.
  logic [LANES-1:0][WINDOWS-1:0]            select;
  logic [LANES-1:0]                         issue_valid;
  logic [LANES-1:0][MT_W-1:0]               issue_mt;
  logic [LANES-1:0][2:0][COARSE_R_W-1:0]    issue_reduced;
  logic                                     group_valid;

  always_comb begin
    select        = '0;
    issued        = '0;
    issue_mt      = '0;
    issue_reduced = '0;
    more_left     = 1'b0;
    for (int p = 0; p < WINDOWS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        select[l][p] = w2_remaining[p] && w2_rank[p] == 3'(l);
      end
      issued[p] = w2_remaining[p] && w2_rank[p] < 3'(LANES);
      if (w2_remaining[p] && 4'(w2_rank[p]) >= 4'(2 * LANES)) begin
        more_left = 1'b1;
      end
    end
    left = w2_remaining & ~issued;
    for (int l = 0; l < LANES; l++) begin
      issue_valid[l] = |select[l];
      for (int p = 0; p < WINDOWS; p++) begin
        if (select[l][p]) begin
          issue_mt[l]      = {w2_wy, 1'(p / 4), w2_wx, 2'(p % 4)};
          issue_reduced[l] = w2_reduced[p];
        end
      end
    end
    group_valid = w2_valid & ((|w2_remaining) | w2_eof);
  end

  // LANE INPUT REGISTER
  logic                    in_valid;
  logic                    in_eof;
  logic [PRIM_ID_W-1:0]    in_id;
  logic [2:0][A_RED_W-1:0] in_a;
  multiples_t [2:0]        row_multiples;
  multiples_t [2:0]        column_multiples;
  logic                    in_clk;

  nqb_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (advance & group_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_eof       <= w2_eof;
    in_id        <= w2_id;
    in_a         <= w2_a;
    lane_mt      <= issue_mt;
    lane_reduced <= issue_reduced;
    for (int e = 0; e < 3; e++) begin
      row_multiples[e] <= multiples_of(w2_b[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      lane_valid <= '0;
    end else if (advance) begin
      in_valid   <= group_valid;
      lane_valid <= w2_valid ? issue_valid : '0;
    end
  end

  // TERM REGISTER BESIDE THE LANES' ROW SUMS
  logic                 sum_valid;
  logic                 sum_eof;
  logic                 sum_clk;

  nqb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_eof      <= in_eof;
    lane_prim_id <= in_id;
    for (int e = 0; e < 3; e++) begin
      column_multiples[e] <= multiples_of(in_a[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= in_valid;
    end
  end

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      row_terms[e]    = tile_terms(row_multiples[e]);
      column_terms[e] = tile_terms(column_multiples[e]);
    end
  end

  // GROUP OUTPUT AND SKID
  logic out_free;
  logic incoming;
  logic skid_eof;

  assign out_free           = ~grp_valid | grp_ready;
  assign incoming           = advance & sum_valid;
  assign lane_out_enable    = out_free;
  assign lane_out_from_skid = skid_valid;
  assign lane_skid_enable   = ~out_free & incoming;

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid  <= 1'b0;
      grp_eof    <= 1'b0;
      skid_valid <= 1'b0;
      skid_eof   <= 1'b0;
    end else begin
      if (out_free) begin
        grp_valid  <= skid_valid | incoming;
        grp_eof    <= skid_valid ? skid_eof : incoming & sum_eof;
        skid_valid <= 1'b0;
      end else if (incoming) begin
        skid_valid <= 1'b1;
        skid_eof   <= sum_eof;
      end
    end
  end

endmodule
