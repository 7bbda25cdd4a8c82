// Macro-tile walker: first-level test of each 4x2 window and issue to the lanes.
module nqb_mt_walk
  import nqb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,
  input  logic                                  setup_valid,
  input  walk_prim_t                            setup_prim,
  /* verilator lint_off UNUSEDSIGNAL */
  input  walk_window_t [2:0]                    setup_window,        // row 0, bits 37:7
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Scaled edge values are kept as bits 37:7. Every value that a visited
  // window tests fits 38 bits, and every step and offset is a multiple of
  // 128, so the low seven bits never reach a test or a reduced value.
  localparam int VALUE_W  = 31;
  localparam int OFFSET_W = WALK_OFF_W - 7;
  localparam int A_RED_W  = 12;

  function automatic logic [COARSE_R_W-1:0] saturate_reduced(input logic [VALUE_W-9:0] value);
    if (value[VALUE_W-9:COARSE_R_W-1] == '0 || value[VALUE_W-9:COARSE_R_W-1] == '1) begin
      return value[COARSE_R_W-1:0];
    end
    return {value[VALUE_W-9], {(COARSE_R_W-1){~value[VALUE_W-9]}}};
  endfunction

  // Primitive register, with the offsets divided by 128.
  typedef struct packed {
    logic [SCALED_W-1:0]        au;
    logic [SCALED_W-1:0]        bu;
    logic                       shifted;
    logic [3:0][OFFSET_W-1:0]   test_offset;
    logic [3:1][OFFSET_W-1:0]   value_offset;
  } edge_state_t;

  typedef struct packed {
    logic                 eof;
    logic [PRIM_ID_W-1:0] prim_id;
    logic [2:0]           wx_lo;
    logic [2:0]           wx_hi;
    logic [2:0]           wy_lo;
    logic [2:0]           wy_hi;
    logic [1:0]           mx_lo;
    logic [1:0]           mx_hi;
    logic                 my_lo;
    logic                 my_hi;
    logic                 single_column;
    edge_state_t [2:0]    edges;
  } prim_state_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic prim_state_t state_of(input walk_prim_t walk);  // single_window is read before the register
  /* verilator lint_on UNUSEDSIGNAL */
    prim_state_t state;
    state.eof           = walk.eof;
    state.prim_id       = walk.prim_id;
    state.wx_lo         = walk.wx_lo;
    state.wx_hi         = walk.wx_hi;
    state.wy_lo         = walk.wy_lo;
    state.wy_hi         = walk.wy_hi;
    state.mx_lo         = walk.mx_lo;
    state.mx_hi         = walk.mx_hi;
    state.my_lo         = walk.my_lo;
    state.my_hi         = walk.my_hi;
    state.single_column = walk.single_column;
    for (int e = 0; e < 3; e++) begin
      state.edges[e].au      = walk.edges[e].au;
      state.edges[e].bu      = walk.edges[e].bu;
      state.edges[e].shifted = walk.edges[e].shifted;
      for (int dx = 0; dx < 4; dx++) begin
        state.edges[e].test_offset[dx] = walk.edges[e].test_offset[dx][WALK_OFF_W-1:7];
      end
      for (int dx = 1; dx < 4; dx++) begin
        state.edges[e].value_offset[dx] = walk.edges[e].value_offset[dx][WALK_OFF_W-1:7];
      end
    end
    return state;
  endfunction

  // Odd multiples of a reduced coefficient, registered in place of its eight
  // tile terms; the terms are picked from them after the register. Each is
  // held at the width that it needs (a is 12 bits), and its sign is the sign
  // of a.
  typedef struct packed {
    logic [A_RED_W-1:0]   one;
    logic [A_RED_W+1:0]   three;
    logic [A_RED_W+2:0]   five;
    logic [A_RED_W+2:0]   seven;
  } multiples_t;

  function automatic multiples_t multiples_of(input logic [A_RED_W-1:0] a);
    multiples_t m;
    m.one   = a;
    m.three = (A_RED_W+2)'($signed({a, 1'b0})) + (A_RED_W+2)'($signed(a));
    m.five  = (A_RED_W+3)'($signed({a, 2'b0})) + (A_RED_W+3)'($signed(a));
    m.seven = (A_RED_W+3)'($signed({a, 3'b0})) - (A_RED_W+3)'($signed(a));
    return m;
  endfunction

  // Term i is a * (i + 1) when a is not negative (the trivial-reject corner), else a * i.
  function automatic logic [7:0][COARSE_T_W-1:0] tile_terms(input multiples_t m);
    logic [8:0][COARSE_T_W-1:0] multiple;
    logic [7:0][COARSE_T_W-1:0] terms;
    multiple[0] = '0;
    multiple[1] = COARSE_T_W'($signed(m.one));
    multiple[2] = COARSE_T_W'($signed({m.one, 1'b0}));
    multiple[3] = COARSE_T_W'($signed(m.three));
    multiple[4] = COARSE_T_W'($signed({m.one, 2'b0}));
    multiple[5] = COARSE_T_W'($signed(m.five));
    multiple[6] = COARSE_T_W'($signed({m.three, 1'b0}));
    multiple[7] = COARSE_T_W'($signed(m.seven));
    multiple[8] = COARSE_T_W'($signed({m.one, 3'b0}));
    for (int i = 0; i < 8; i++) begin
      terms[i] = m.one[A_RED_W-1] ? multiple[i] : multiple[i+1];
    end
    return terms;
  endfunction

  // PIPELINE CONTROL
  // The group output has a skid register, so every enable below starts from flops.
  logic       advance;
  logic       upstream_advance;
  logic       w2_more;
  logic       skid_valid;
  logic        prim_valid;
  prim_state_t prim;
  logic        last_window;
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
  // The window register follows row 0 of the current window. The row
  // register takes the first window of the primitive and moves down one row
  // during the first step along it, so that it holds the first window of the
  // next row by the first row end. A primitive one window wide steps down
  // with the along adder.
  logic [2:0][VALUE_W-1:0] window;
  logic [2:0][VALUE_W-1:0] window_next;
  logic [2:0][VALUE_W-1:0] next_row;
  logic                    row_pending;
  logic [2:0][VALUE_W-1:0] along_step;
  logic                    use_next_row;

  assign use_next_row = row_end & ~prim.single_column;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      if (prim.single_column) begin
        along_step[e] = VALUE_W'($signed({prim.edges[e].bu, 1'b0}));
      end else begin
        along_step[e] = VALUE_W'($signed({prim.edges[e].au, 2'b0}));
      end
      if (prim_take) begin
        window_next[e] = setup_window[e].u0[VALUE_W+6:7];
      end else if (use_next_row) begin
        window_next[e] = next_row[e];
      end else begin
        window_next[e] = window[e] + along_step[e];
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
    prim <= state_of(setup_prim);
  end

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  always_ff @(posedge row_clk) begin
    for (int e = 0; e < 3; e++) begin
      if (prim_take) begin
        next_row[e] <= setup_window[e].u0[VALUE_W+6:7];
      end else begin
        next_row[e] <= next_row[e] + VALUE_W'($signed({prim.edges[e].bu, 1'b0}));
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
  // Row 1 lies one macro-tile below row 0, 128 * bu further on.
  logic [3:0]                               inside_x;
  logic [1:0]                               inside_y;
  logic [WINDOWS-1:0]                       pass;
  logic [WINDOWS-1:0][2:0][COARSE_R_W-1:0]  reduced;
  logic [2:0][1:0][VALUE_W-1:0]             row_value;
  logic [OFFSET_W-1:0]                      value_offset;
  logic [VALUE_W-1:0]                       test_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [VALUE_W-1:0]                       value_sum;       // bits 7:0 only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                               pass_count;

  always_comb begin
    for (int dx = 0; dx < 4; dx++) begin
      inside_x[dx] = (wx != prim.wx_lo || 2'(dx) >= prim.mx_lo) && (wx != prim.wx_hi || 2'(dx) <= prim.mx_hi);
    end
    for (int dy = 0; dy < 2; dy++) begin
      inside_y[dy] = (wy != prim.wy_lo || 1'(dy) >= prim.my_lo) && (wy != prim.wy_hi || 1'(dy) <= prim.my_hi);
    end
    for (int e = 0; e < 3; e++) begin
      row_value[e][0] = window[e];
      row_value[e][1] = window[e] + VALUE_W'($signed(prim.edges[e].bu));
    end
    value_offset = '0;
    test_sum     = '0;
    value_sum    = '0;
    for (int p = 0; p < WINDOWS; p++) begin
      pass[p] = inside_x[p%4] & inside_y[p/4] & ~prim.eof;
      for (int e = 0; e < 3; e++) begin
        if (p % 4 == 0) begin
          value_offset = OFFSET_W'({prim.edges[e].shifted, 12'd0});
        end else begin
          value_offset = prim.edges[e].value_offset[p%4];
        end
        test_sum      = row_value[e][p/4] + VALUE_W'($signed(prim.edges[e].test_offset[p%4]));
        value_sum     = row_value[e][p/4] + VALUE_W'($signed(value_offset));
        pass[p]       = pass[p] & ~test_sum[VALUE_W-1];
        reduced[p][e] = saturate_reduced(value_sum[VALUE_W-1:8]);
      end
    end
    pass_count = '0;
    for (int p = 0; p < WINDOWS; p++) begin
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

  // ISSUE
  // Lane l takes the l-th remaining position in raster order. The positions
  // issued earlier are the first ones, so the rank counts the remaining ones.
  logic [WINDOWS-1:0][2:0]                  rank;            // remaining positions before p
  logic [LANES-1:0][WINDOWS-1:0]            select;
  logic [LANES-1:0]                         issue_valid;
  logic [LANES-1:0][MT_W-1:0]               issue_mt;
  logic [LANES-1:0][2:0][COARSE_R_W-1:0]    issue_reduced;
  logic                                     group_valid;

  always_comb begin
    for (int p = 0; p < WINDOWS; p++) begin
      rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        rank[p] = rank[p] + 3'(w2_remaining[q]);
      end
    end
    select        = '0;
    issued        = '0;
    issue_mt      = '0;
    issue_reduced = '0;
    more_left     = 1'b0;
    for (int p = 0; p < WINDOWS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        select[l][p] = w2_remaining[p] && rank[p] == 3'(l);
      end
      issued[p] = w2_remaining[p] && rank[p] < 3'(LANES);
      if (w2_remaining[p] && 4'(rank[p]) >= 4'(2 * LANES)) begin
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
