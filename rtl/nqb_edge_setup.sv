// Edge setup: range check, edge equations, orientation, bounding box and walker start values.
module nqb_edge_setup
  import nqb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic [5:0]            frame_mtw,
  input  logic [4:0]            frame_mth,
  input  logic                  in_valid,
  input  logic [PRIM_EOF_BIT:0] in_data,
  input  logic                  advance,        // every stage moves; also the input ready and the output taken
  output logic                  prim_discard,
  output logic                  out_valid,
  output walk_prim_t            out_prim,
  output walk_window_t [2:0]    out_window      // first window
);

  localparam int C_W = 45;
  localparam int D_W = 47;
  localparam int M_W = EDGE_M_W;
  localparam int P_W = 33;                   // a coordinate times half of another

  // Vertex a and b of edge e are (e+1)%3 and (e+2)%3.
  function automatic int vertex_a(input int e);
    return (e + 1) % 3;
  endfunction

  function automatic int vertex_b(input int e);
    return (e + 2) % 3;
  endfunction

  // Smallest s in 0..11 with a >>> s and b >>> s inside 12 bits.
  function automatic logic [3:0] shift_of(input logic [23:0] a, input logic [23:0] b);
    logic [3:0]  s;
    logic [23:0] a_top;
    logic [23:0] b_top;
    s = 4'd11;
    for (int k = 11; k >= 0; k--) begin
      a_top = $signed(a) >>> (11 + k);
      b_top = $signed(b) >>> (11 + k);
      if ((a_top == '0 || a_top == '1) && (b_top == '0 || b_top == '1)) begin
        s = 4'(k);
      end
    end
    return s;
  endfunction

  // STAGE 1: VERTICES AND EXTENTS
  logic [5:0][23:0] coord;
  logic             range_ok;
  logic [2:0][21:0] vertex_x;
  logic [2:0][21:0] vertex_y;
  logic [6:0]       column_min;
  logic [6:0]       column_max;
  logic [6:0]       row_min;
  logic [6:0]       row_max;

  always_comb begin
    range_ok = 1'b1;
    for (int k = 0; k < 6; k++) begin
      coord[k] = in_data[32+24*k +: 24];
      if (!(coord[k][23:21] == 3'b000 || coord[k][23:21] == 3'b111)) begin
        range_ok = 1'b0;
      end
    end
    for (int v = 0; v < 3; v++) begin
      vertex_x[v] = coord[2*v][21:0];
      vertex_y[v] = coord[2*v+1][21:0];
    end
    column_min = coord[0][21:15];
    column_max = coord[0][21:15];
    row_min    = coord[1][21:15];
    row_max    = coord[1][21:15];
    for (int v = 1; v < 3; v++) begin
      if ($signed(coord[2*v][21:15]) < $signed(column_min)) begin
        column_min = coord[2*v][21:15];
      end
      if ($signed(coord[2*v][21:15]) > $signed(column_max)) begin
        column_max = coord[2*v][21:15];
      end
      if ($signed(coord[2*v+1][21:15]) < $signed(row_min)) begin
        row_min = coord[2*v+1][21:15];
      end
      if ($signed(coord[2*v+1][21:15]) > $signed(row_max)) begin
        row_max = coord[2*v+1][21:15];
      end
    end
  end

  logic                 s1_valid;
  logic                 s1_eof;
  logic [PRIM_ID_W-1:0] s1_id;
  logic                 s1_range_ok;
  logic [2:0][21:0]     s1_x;
  logic [2:0][21:0]     s1_y;
  logic [6:0]           s1_column_min;
  logic [6:0]           s1_column_max;
  logic [6:0]           s1_row_min;
  logic [6:0]           s1_row_max;
  logic                 s1_clk;

  nqb_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_eof        <= in_data[PRIM_EOF_BIT];
    s1_id         <= in_data[PRIM_ID_W-1:0];
    s1_range_ok   <= range_ok;
    s1_x          <= vertex_x;
    s1_y          <= vertex_y;
    s1_column_min <= column_min;
    s1_column_max <= column_max;
    s1_row_min    <= row_min;
    s1_row_max    <= row_max;
  end

  // STAGE 2: EDGE COEFFICIENTS, CROSS PRODUCTS BY HALF, SCREEN CLAMP
  // C = x_a*y_b - x_b*y_a. Each product is split at bit 11 of y and
  // registered by half, which keeps the sum of the four halves to stage 3.
  logic [2:0][22:0]         edge_a;
  logic [2:0][22:0]         edge_b;
  logic [2:0][1:0][P_W-1:0] low_product;      // x_a * y_b[10:0], x_b * y_a[10:0]
  logic [2:0][1:0][P_W-1:0] high_product;     // x_a * y_b[21:11], x_b * y_a[21:11]
  logic [6:0]               column_lo;
  logic [6:0]               column_hi;
  logic [6:0]               row_lo;
  logic [6:0]               row_hi;
  logic                     off_screen;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      edge_a[e]          = 23'($signed(s1_y[vertex_a(e)]) - $signed(s1_y[vertex_b(e)]));
      edge_b[e]          = 23'($signed(s1_x[vertex_b(e)]) - $signed(s1_x[vertex_a(e)]));
      low_product[e][0]  = P_W'($signed(s1_x[vertex_a(e)]) * $signed({1'b0, s1_y[vertex_b(e)][10:0]}));
      low_product[e][1]  = P_W'($signed(s1_x[vertex_b(e)]) * $signed({1'b0, s1_y[vertex_a(e)][10:0]}));
      high_product[e][0] = P_W'($signed(s1_x[vertex_a(e)]) * $signed(s1_y[vertex_b(e)][21:11]));
      high_product[e][1] = P_W'($signed(s1_x[vertex_b(e)]) * $signed(s1_y[vertex_a(e)][21:11]));
    end
    column_lo  = $signed(s1_column_min) < 0 ? 7'd0 : s1_column_min;
    row_lo     = $signed(s1_row_min) < 0 ? 7'd0 : s1_row_min;
    column_hi  = $signed(s1_column_max) < $signed(7'(frame_mtw) - 7'd1) ? s1_column_max : 7'(frame_mtw) - 7'd1;
    row_hi     = $signed(s1_row_max) < $signed(7'(frame_mth) - 7'd1) ? s1_row_max : 7'(frame_mth) - 7'd1;
    off_screen = $signed(column_lo) > $signed(column_hi) || $signed(row_lo) > $signed(row_hi);
  end

  logic                 s2_valid;
  logic                 s2_eof;
  logic [PRIM_ID_W-1:0] s2_id;
  logic                 s2_range_ok;
  logic [2:0][22:0]     s2_a;
  logic [2:0][22:0]     s2_b;
  logic [2:0][1:0][P_W-1:0] s2_low;
  logic [2:0][1:0][P_W-1:0] s2_high;
  logic [4:0]           s2_column_lo;
  logic [4:0]           s2_column_hi;
  logic [3:0]           s2_row_lo;
  logic [3:0]           s2_row_hi;
  logic                 s2_off_screen;
  logic                 s2_clk;

  nqb_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (advance & s1_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_eof         <= s1_eof;
    s2_id          <= s1_id;
    s2_range_ok    <= s1_range_ok;
    s2_a           <= edge_a;
    s2_b           <= edge_b;
    s2_low         <= low_product;
    s2_high        <= high_product;
    s2_column_lo   <= column_lo[4:0];
    s2_column_hi   <= column_hi[4:0];
    s2_row_lo      <= row_lo[3:0];
    s2_row_hi      <= row_hi[3:0];
    s2_off_screen  <= off_screen;
  end

  // STAGE 3: CONSTANT TERMS
  logic [2:0][C_W-1:0] edge_c;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      edge_c[e]   = C_W'($signed({s2_high[e][0], 11'd0})) - C_W'($signed({s2_high[e][1], 11'd0}))
                    + C_W'($signed(s2_low[e][0])) - C_W'($signed(s2_low[e][1]));
    end
  end

  logic                 s3_valid;
  logic                 s3_eof;
  logic [PRIM_ID_W-1:0] s3_id;
  logic                 s3_range_ok;
  logic [2:0][22:0]     s3_a;
  logic [2:0][22:0]     s3_b;
  logic [2:0][C_W-1:0]  s3_c;
  logic [4:0]           s3_column_lo;
  logic [4:0]           s3_column_hi;
  logic [3:0]           s3_row_lo;
  logic [3:0]           s3_row_hi;
  logic                 s3_off_screen;
  logic                 s3_clk;

  nqb_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (advance & s2_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_eof         <= s2_eof;
    s3_id          <= s2_id;
    s3_range_ok    <= s2_range_ok;
    s3_a           <= s2_a;
    s3_b           <= s2_b;
    s3_c           <= edge_c;
    s3_column_lo   <= s2_column_lo;
    s3_column_hi   <= s2_column_hi;
    s3_row_lo      <= s2_row_lo;
    s3_row_hi      <= s2_row_hi;
    s3_off_screen  <= s2_off_screen;
  end

  // STAGE 4: SIGNED AREA, SHIFTS AND EDGE VALUES AT THE FIRST WINDOW
  logic [D_W-1:0]      area;
  logic [2:0][M_W-1:0] origin_row0;
  logic [2:0]          c_fraction;
  logic [2:0][3:0]     shift;

  // The shift follows the orientation, so it is chosen here from the sign of the area.
  always_comb begin
    area = D_W'($signed(s3_c[0])) + D_W'($signed(s3_c[1])) + D_W'($signed(s3_c[2]));
    for (int e = 0; e < 3; e++) begin
      shift[e] = area[D_W-1] ? shift_of(24'(-$signed(s3_a[e])), 24'(-$signed(s3_b[e])))
                             : shift_of(24'($signed(s3_a[e])), 24'($signed(s3_b[e])));
    end
    for (int e = 0; e < 3; e++) begin
      origin_row0[e] = M_W'($signed({26'($signed(s3_a[e]) * $signed({1'b0, s3_column_lo[4:2]})), 9'd0}))
                       + M_W'($signed({26'($signed(s3_b[e]) * $signed({1'b0, s3_row_lo[3:1]})), 8'd0}))
                       + M_W'($signed(s3_c[e][C_W-1:8]));
      c_fraction[e]  = s3_c[e][7:0] != 8'd0;
    end
  end

  logic                 s4_valid;
  logic                 s4_eof;
  logic [PRIM_ID_W-1:0] s4_id;
  logic                 s4_range_ok;
  logic                 s4_negative;
  logic                 s4_zero;
  logic [2:0][22:0]     s4_a;
  logic [2:0][22:0]     s4_b;
  logic [2:0][M_W-1:0]  s4_row0;
  logic [2:0]           s4_c_fraction;
  logic [2:0][3:0]      s4_left_shift;        // 11 - s
  logic [2:0]           s4_shifted;
  logic [4:0]           s4_column_lo;
  logic [4:0]           s4_column_hi;
  logic [3:0]           s4_row_lo;
  logic [3:0]           s4_row_hi;
  logic                 s4_off_screen;
  logic                 s4_clk;

  nqb_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (advance & s3_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_eof         <= s3_eof;
    s4_id          <= s3_id;
    s4_range_ok    <= s3_range_ok;
    s4_negative    <= area[D_W-1];
    s4_zero        <= area == '0;
    s4_a           <= s3_a;
    s4_b           <= s3_b;
    s4_row0        <= origin_row0;
    s4_c_fraction  <= c_fraction;
    for (int e = 0; e < 3; e++) begin
      s4_left_shift[e] <= 4'd11 - shift[e];
      s4_shifted[e]    <= shift[e] != 4'd0;
    end
    s4_column_lo   <= s3_column_lo;
    s4_column_hi   <= s3_column_hi;
    s4_row_lo      <= s3_row_lo;
    s4_row_hi      <= s3_row_hi;
    s4_off_screen  <= s3_off_screen;
  end

  // STAGE 5: ORIENTATION AND SCALING BY 2**(11-s)
  // Negating C moves its floor to a ceiling: (-C) >>> 8 = -((C >>> 8) + (C mod 256 != 0)).
  logic [2:0][22:0]         oriented_a;
  logic [2:0][22:0]         oriented_b;
  logic [2:0][M_W-1:0]      oriented_row0;
  logic [2:0][SCALED_W-1:0] scaled_a;
  logic [2:0][SCALED_W-1:0] scaled_b;
  logic [2:0][WALK_U_W-1:0] scaled_row0;
  logic                     discard;
  logic                     keep;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      oriented_a[e]    = s4_negative ? 23'(-$signed(s4_a[e])) : s4_a[e];
      oriented_b[e]    = s4_negative ? 23'(-$signed(s4_b[e])) : s4_b[e];
      oriented_row0[e] = s4_negative ? ~s4_row0[e] + M_W'(!s4_c_fraction[e]) : s4_row0[e];
      scaled_a[e]      = SCALED_W'(oriented_a[e] << s4_left_shift[e]);
      scaled_b[e]      = SCALED_W'(oriented_b[e] << s4_left_shift[e]);
      scaled_row0[e]   = WALK_U_W'($signed(oriented_row0[e])) << s4_left_shift[e];
    end
    discard = ~s4_eof & (~s4_range_ok | s4_zero);
    keep    = s4_eof | (~discard & ~s4_off_screen);
  end

  logic                     s5_valid;
  logic                     s5_eof;
  logic [PRIM_ID_W-1:0]     s5_id;
  logic [2:0][SCALED_W-1:0] s5_au;
  logic [2:0][SCALED_W-1:0] s5_bu;
  logic [2:0][WALK_U_W-1:0] s5_u0;
  logic [2:0]               s5_shifted;
  logic [4:0]               s5_column_lo;
  logic [4:0]               s5_column_hi;
  logic [3:0]               s5_row_lo;
  logic [3:0]               s5_row_hi;
  logic                     s5_clk;

  nqb_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (advance & s4_valid & keep),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_eof       <= s4_eof;
    s5_id        <= s4_id;
    s5_au        <= scaled_a;
    s5_bu        <= scaled_b;
    s5_u0        <= scaled_row0;
    s5_shifted   <= s4_shifted;
    s5_column_lo <= s4_column_lo;
    s5_column_hi <= s4_column_hi;
    s5_row_lo    <= s4_row_lo;
    s5_row_hi    <= s4_row_hi;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_discard <= 1'b0;
    end else begin
      prim_discard <= advance & s4_valid & discard;
    end
  end

  // WINDOW OFFSETS
  // The walker registers these beside its window state.
  walk_prim_t walk;

  assign out_valid = s5_valid;

  logic [2:0][24:0]          corner;
  logic [2:0][WALK_U_W-1:0]  row1;

  // Row 1 of the window is one macro-tile below row 0: u1 = u0 + 128 * bu.

  always_comb begin
    walk.eof           = s5_eof;
    walk.prim_id       = s5_id;
    walk.wx_lo         = s5_column_lo[4:2];
    walk.wx_hi         = s5_column_hi[4:2];
    walk.wy_lo         = s5_row_lo[3:1];
    walk.wy_hi         = s5_row_hi[3:1];
    walk.mx_lo         = s5_column_lo[1:0];
    walk.mx_hi         = s5_column_hi[1:0];
    walk.my_lo         = s5_row_lo[0];
    walk.my_hi         = s5_row_hi[0];
    walk.single_column = s5_column_lo[4:2] == s5_column_hi[4:2];
    walk.single_window = s5_eof | (s5_column_lo[4:2] == s5_column_hi[4:2] && s5_row_lo[3:1] == s5_row_hi[3:1]);
    for (int e = 0; e < 3; e++) begin
      corner[e] = 25'($signed(s5_au[e][SCALED_W-1] ? '0 : s5_au[e]) + $signed(s5_bu[e][SCALED_W-1] ? '0 : s5_bu[e]));
      row1[e]               = s5_u0[e] + WALK_U_W'($signed({s5_bu[e], 7'd0}));
      out_window[e].u0      = s5_u0[e];
      out_window[e].u1      = row1[e];
      out_window[e].h0      = walk_clamp(s5_u0[e][WALK_U_W-1:11]);
      out_window[e].h1      = walk_clamp(row1[e][WALK_U_W-1:11]);
      walk.edges[e].au      = s5_au[e];
      walk.edges[e].bu      = s5_bu[e];
      walk.edges[e].shifted = s5_shifted[e];
      for (int dx = 0; dx < 4; dx++) begin
        walk.edges[e].test_offset[dx] = WALK_OFF_W'({26'($signed(s5_au[e]) * dx + $signed(corner[e])), 7'd0});
      end
      for (int dx = 1; dx < 4; dx++) begin
        walk.edges[e].value_offset[dx] = WALK_OFF_W'($signed({26'($signed(s5_au[e]) * dx), 7'd0})
                                                     + $signed({1'b0, s5_shifted[e], 19'd0}));
      end
    end
  end

  assign out_prim = walk;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s5_valid  <= 1'b0;
    end else if (advance) begin
      s1_valid  <= in_valid;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      s5_valid  <= s4_valid & keep;
    end
  end

endmodule
