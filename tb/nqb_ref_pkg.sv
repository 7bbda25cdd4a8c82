// Bit-exact reference model of the binner's range check, edge setup and two-level tile test.
package nqb_ref_pkg;

  typedef struct {
    int unsigned mt;                         // macro-tile index m = 32*my + mx
    logic [63:0] mask;                       // bit 8*j + i
  } ref_hit_t;

  // LIMITS
  localparam longint COORD_LIMIT = 64'sd2097152;   // 2**21 raw units, 8192 pixels
  localparam int     MT_COLUMNS  = 32;
  localparam int     MT_ROWS     = 16;
  localparam int     SHIFT_MAX   = 11;
  localparam longint REDUCED_MAX = 64'sd1048575;   // 2**20 - 1

  // SETUP RESULT
  typedef struct {
    longint a;                               // A_e, 23 bits
    longint b;                               // B_e, 23 bits
    longint c;                               // C_e, 45 bits
    int     shift;                           // s_e, 0 to 11
    longint a_reduced;                       // A'_e, 12 bits
    longint b_reduced;                       // B'_e, 12 bits
    longint x_term[8];                       // X_e[i], 20 bits
    longint y_term[8];                       // Y_e[j], 20 bits
  } ref_edge_t;

  typedef struct {
    bit        out_of_range;
    bit        zero_area;
    longint    x[3];                         // raw 1/256-pixel units
    longint    y[3];
    longint    area;                         // D before orientation, doubled signed area
    int        mx_lo;
    int        mx_hi;
    int        my_lo;
    int        my_hi;
    ref_edge_t edges[3];                      // after orientation
  } ref_setup_t;

  // WIDTH CHECK
  // Every intermediate is held in 64 bits and then checked against its
  // specified width, so a width that is too small shows up as an error here.
  function automatic longint fit(input longint value, input int width, input string name);
    longint high = (64'sd1 <<< (width - 1)) - 1;
    longint low = -(64'sd1 <<< (width - 1));
    if (value > high || value < low)
      $error("nqb_ref_pkg: %s = %0d does not fit %0d signed bits", name, value, width);
    return value;
  endfunction

  function automatic longint max2(input longint first, input longint second);
    return (first > second) ? first : second;
  endfunction

  function automatic longint min2(input longint first, input longint second);
    return (first < second) ? first : second;
  endfunction

  // SCREEN SIZE
  // WIDTH and HEIGHT are 13-bit fields of SCREEN, so only those bits reach the core.
  function automatic int mt_columns(input int unsigned width);
    return int'(min2(MT_COLUMNS, (longint'(width & 32'h1fff) + 127) >>> 7));
  endfunction

  function automatic int mt_rows(input int unsigned height);
    return int'(min2(MT_ROWS, (longint'(height & 32'h1fff) + 127) >>> 7));
  endfunction

  // EDGE SETUP
  function automatic void setup_primitive(input logic [255:0] prim, input int unsigned width,
                                          input int unsigned height, output ref_setup_t setup);
    int vertex_a;
    int vertex_b;

    setup = '{default: 0};
    setup.x[0] = longint'($signed(prim[55:32]));
    setup.y[0] = longint'($signed(prim[79:56]));
    setup.x[1] = longint'($signed(prim[103:80]));
    setup.y[1] = longint'($signed(prim[127:104]));
    setup.x[2] = longint'($signed(prim[151:128]));
    setup.y[2] = longint'($signed(prim[175:152]));

    // Range check
    for (int v = 0; v < 3; v++)
      if (setup.x[v] < -COORD_LIMIT || setup.x[v] >= COORD_LIMIT ||
          setup.y[v] < -COORD_LIMIT || setup.y[v] >= COORD_LIMIT)
        setup.out_of_range = 1;
    if (setup.out_of_range)
      return;

    // Edge equations
    for (int e = 0; e < 3; e++) begin
      vertex_a = (e + 1) % 3;
      vertex_b = (e + 2) % 3;
      setup.edges[e].a = fit(setup.y[vertex_a] - setup.y[vertex_b], 23, "A");
      setup.edges[e].b = fit(setup.x[vertex_b] - setup.x[vertex_a], 23, "B");
      setup.edges[e].c = fit(-(setup.edges[e].a * setup.x[vertex_a] +
                              setup.edges[e].b * setup.y[vertex_a]), 45, "C");
    end

    // Orientation
    setup.area = fit(setup.edges[0].a * setup.x[0] + setup.edges[0].b * setup.y[0] + setup.edges[0].c,
                     46, "D");
    if (setup.area == 0) begin
      setup.zero_area = 1;
      return;
    end
    if (setup.area < 0)
      for (int e = 0; e < 3; e++) begin
        setup.edges[e].a = -setup.edges[e].a;
        setup.edges[e].b = -setup.edges[e].b;
        setup.edges[e].c = -setup.edges[e].c;
      end

    // Bounding box
    setup.mx_lo = int'(max2(0, min2(min2(setup.x[0], setup.x[1]), setup.x[2]) >>> 15));
    setup.mx_hi = int'(min2(mt_columns(width) - 1, max2(max2(setup.x[0], setup.x[1]), setup.x[2]) >>> 15));
    setup.my_lo = int'(max2(0, min2(min2(setup.y[0], setup.y[1]), setup.y[2]) >>> 15));
    setup.my_hi = int'(min2(mt_rows(height) - 1, max2(max2(setup.y[0], setup.y[1]), setup.y[2]) >>> 15));

    // Reduced precision and tile terms
    for (int e = 0; e < 3; e++) begin
      longint a = setup.edges[e].a;
      longint b = setup.edges[e].b;
      longint cx = (a >= 0) ? 16 : 0;
      longint cy = (b >= 0) ? 16 : 0;
      int shift = 0;

      while (shift < SHIFT_MAX &&
             ((a >>> shift) < -2048 || (a >>> shift) > 2047 ||
              (b >>> shift) < -2048 || (b >>> shift) > 2047))
        shift++;
      setup.edges[e].shift = shift;
      setup.edges[e].a_reduced = fit(a >>> shift, 12, "A'");
      setup.edges[e].b_reduced = fit(b >>> shift, 12, "B'");

      for (int k = 0; k < 8; k++) begin
        setup.edges[e].x_term[k] = fit(setup.edges[e].a_reduced * (16 * k + cx), 20, "X");
        setup.edges[e].y_term[k] = fit(setup.edges[e].b_reduced * (16 * k + cy), 20, "Y");
      end
    end
  endfunction

  // FIRST LEVEL
  // Exact edge value at the origin of macro-tile (mx, my)
  function automatic longint origin_value(input ref_edge_t edge_setup, input int mx, input int my);
    return fit(edge_setup.a * (128 * mx) + edge_setup.b * (128 * my) + (edge_setup.c >>> 8),
               38, "M");
  endfunction

  function automatic bit macro_tile_passes(input ref_edge_t edge_setup, input longint origin);
    return origin + 128 * max2(edge_setup.a, 0) + 128 * max2(edge_setup.b, 0) >= 0;
  endfunction

  // SECOND LEVEL
  function automatic longint reduced_value(input ref_edge_t edge_setup, input longint origin);
    longint value = (origin >>> edge_setup.shift) + ((edge_setup.shift > 0) ? 256 : 0);
    return fit(min2(REDUCED_MAX, value), 21, "R");
  endfunction

  function automatic logic [63:0] edge_mask(input ref_edge_t edge_setup, input longint reduced);
    logic [63:0] mask = '0;
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 8; i++)
        mask[8 * j + i] = fit(reduced + edge_setup.y_term[j] + edge_setup.x_term[i], 22, "tile sum") >= 0;
    return mask;
  endfunction

  // BINNING
  function automatic void bin_primitive(input logic [255:0] prim, input int unsigned width,
                                        input int unsigned height, output bit discard,
                                        ref ref_hit_t hits[$]);
    ref_setup_t setup;

    hits.delete();
    setup_primitive(prim, width, height, setup);
    discard = setup.out_of_range || setup.zero_area;
    if (discard)
      return;

    for (int my = setup.my_lo; my <= setup.my_hi; my++)
      for (int mx = setup.mx_lo; mx <= setup.mx_hi; mx++) begin
        logic [63:0] mask = '1;
        for (int e = 0; e < 3; e++) begin
          longint origin = origin_value(setup.edges[e], mx, my);
          if (macro_tile_passes(setup.edges[e], origin))
            mask &= edge_mask(setup.edges[e], reduced_value(setup.edges[e], origin));
          else
            mask = '0;
        end
        if (mask != '0)
          hits.push_back('{mt: 32 * my + mx, mask: mask});
      end
  endfunction

  // STIMULUS BUILDERS
  // Coordinates are raw signed 16.8 values and keep their low 24 bits.
  function automatic logic [255:0] make_prim(input logic [31:0] id, input int x0, input int y0,
                                             input int x1, input int y1, input int x2, input int y2);
    logic [255:0] prim = '0;
    prim[31:0] = id;
    prim[55:32] = x0[23:0];
    prim[79:56] = y0[23:0];
    prim[103:80] = x1[23:0];
    prim[127:104] = y1[23:0];
    prim[151:128] = x2[23:0];
    prim[175:152] = y2[23:0];
    return prim;
  endfunction

  function automatic logic [255:0] make_eof();
    logic [255:0] prim = '0;
    prim[176] = 1'b1;
    return prim;
  endfunction

endpackage
