// Random primitives and handshakes shared by the side-by-side comparisons.
package compare_pkg;

  localparam int PRIM_BITS = 177;
  localparam longint RANGE = 64'sd2097152;   // 2**21 raw units, the accepted coordinate range
  localparam longint MACRO = 64'sd32768;     // 128 pixels
  localparam longint TILE  = 64'sd4096;      // 16 pixels

  // RANDOM SOURCE
  // A local xorshift keeps every run the same on every simulator.
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    for (int k = 0; k < 8; k++) begin
      void'(next_random());
    end
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint unsigned below(input longint unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < longint'(percent);
  endfunction

  // Uniform in [low, high].
  function automatic longint between(input longint low, input longint high);
    return low + longint'(below(longint'(high - low + 1)));
  endfunction

  function automatic longint clamp_coordinate(input longint value);
    if (value < -RANGE) begin
      return -RANGE;
    end
    if (value > RANGE - 1) begin
      return RANGE - 1;
    end
    return value;
  endfunction

  // COORDINATES
  // Values that sit on the edges of the range, of the screen and of the
  // macro-tiles and tiles.
  function automatic longint special_coordinate();
    case (below(12))
      0:       return -RANGE;
      1:       return RANGE - 1;
      2:       return 0;
      3:       return -1;
      4:       return between(-4, 4);
      5:       return 64'sd1048576 + between(-2, 2);          // 4096 pixels
      6:       return 64'sd524288 + between(-2, 2);           // 2048 pixels
      7:       return MACRO * between(-64, 63) + between(-1, 1);
      8:       return TILE * between(-512, 511) + between(-1, 1);
      9:       return -RANGE + between(0, 3);
      10:      return RANGE - 1 - between(0, 3);
      default: return between(-RANGE, RANGE - 1);
    endcase
  endfunction

  // A point that lies mostly on or near the screen.
  function automatic void centre_point(output longint x, output longint y);
    if (chance(80)) begin
      x = between(-64'sd131072, 64'sd1179648);
      y = between(-64'sd131072, 64'sd655360);
    end else begin
      x = between(-RANGE, RANGE - 1);
      y = between(-RANGE, RANGE - 1);
    end
  endfunction

  function automatic logic [PRIM_BITS-1:0] pack_primitive(input logic [31:0] prim_id, input longint coord[6]);
    logic [PRIM_BITS-1:0] data;
    data = '0;
    data[31:0] = prim_id;
    for (int k = 0; k < 6; k++) begin
      data[32+24*k +: 24] = coord[k][23:0];
    end
    return data;
  endfunction

  function automatic logic [PRIM_BITS-1:0] random_bits();
    logic [PRIM_BITS-1:0] data;
    for (int k = 0; k < 3; k++) begin
      data[64*k +: 64] = next_random();
    end
    return data;
  endfunction

  // DIRECTED PRIMITIVES
  // Cases that the draws above reach too rarely: a coordinate just out of
  // range (2**21 or -2**21-1), twice the area |D| from 1 to 255, and an
  // edge whose A is exactly -2048 * 2**s at its own shift s.
  typedef enum int {
    CASE_ABOVE_RANGE,
    CASE_BELOW_RANGE,
    CASE_SMALL_AREA,
    CASE_A_LIMIT,
    CASES
  } primitive_case_t;

  // Rotating the vertices keeps the orientation and moves each edge.
  function automatic void rotate_vertices(ref longint coord[6], input int turns);
    longint x;
    longint y;
    for (int t = 0; t < turns; t++) begin
      x = coord[0];
      y = coord[1];
      for (int k = 0; k < 4; k++) begin
        coord[k] = coord[k + 2];
      end
      coord[4] = x;
      coord[5] = y;
    end
  endfunction

  int directed_percent = 4;

  function automatic logic [PRIM_BITS-1:0] directed_primitive(input logic [31:0] prim_id);
    longint coord[6];
    longint centre_x;
    longint centre_y;
    longint reach;
    longint area;
    longint a;
    longint b;
    longint c;
    longint d;
    longint limit;
    longint margin;
    longint side;
    longint swap;

    case (below(3))
      0: begin
        centre_point(centre_x, centre_y);
        reach = 64'sd1 <<< between(2, 22);
        for (int v = 0; v < 3; v++) begin
          coord[2*v]   = clamp_coordinate(centre_x + between(-reach, reach));
          coord[2*v+1] = clamp_coordinate(centre_y + between(-reach, reach));
        end
        coord[below(6)] = chance(50) ? RANGE : -RANGE - 1;
      end
      1: begin
        area = between(1, 255);
        a = chance(50) ? 64'sd1 : -64'sd1;
        b = between(-3, 3);
        c = between(-(64'sd1 <<< between(0, 16)), 64'sd1 <<< between(0, 16));
        d = a * (area + b * c);
        centre_x = between(-RANGE + 400000, RANGE - 400000);
        centre_y = between(-RANGE + 400000, RANGE - 400000);
        coord = '{centre_x, centre_y, centre_x + a, centre_y + b, centre_x + c, centre_y + d};
        if (chance(50)) begin
          for (int v = 0; v < 3; v++) begin
            swap = coord[2*v];
            coord[2*v] = coord[2*v+1];
            coord[2*v+1] = swap;
          end
        end
      end
      default: begin
        // edge 0 from vertex 1 to vertex 2 with A = y1 - y2 = -limit and
        // |B| within the limit, vertex 0 on its inside so that D > 0
        limit  = 64'sd2048 <<< between(0, 10);
        margin = limit > 64'sd1048576 ? 64'sd1048576 : limit;
        coord[2] = between(-RANGE + margin, RANGE - margin - 1);
        coord[3] = between(-RANGE, RANGE - limit - 1);
        coord[5] = coord[3] + limit;
        coord[4] = coord[2] + between(-margin, margin - 1);
        side = between(1, margin);
        coord[0] = coord[2] - side;
        coord[1] = clamp_coordinate(coord[3] + between(-limit, limit));
        if (-limit * (coord[0] - coord[2]) + (coord[4] - coord[2]) * (coord[1] - coord[3]) <= 0) begin
          coord[1] = coord[3];
        end
      end
    endcase
    rotate_vertices(coord, int'(below(3)));
    return pack_primitive(prim_id, coord);
  endfunction

  // Which directed cases a primitive holds, worked out from its fields as
  // the edge setup defines them.
  function automatic logic [CASES-1:0] primitive_cases(input logic [PRIM_BITS-1:0] data);
    logic [CASES-1:0] cases;
    longint           x[3];
    longint           y[3];
    longint           a[3];
    longint           b[3];
    longint           area;
    int               shift;

    cases = '0;
    if (data[176]) begin
      return cases;
    end
    for (int v = 0; v < 3; v++) begin
      x[v] = longint'($signed(data[32+48*v +: 24]));
      y[v] = longint'($signed(data[56+48*v +: 24]));
      cases[CASE_ABOVE_RANGE] |= x[v] == RANGE || y[v] == RANGE;
      cases[CASE_BELOW_RANGE] |= x[v] == -RANGE - 1 || y[v] == -RANGE - 1;
    end
    for (int e = 0; e < 3; e++) begin
      a[e] = y[(e + 1) % 3] - y[(e + 2) % 3];
      b[e] = x[(e + 2) % 3] - x[(e + 1) % 3];
    end
    area = a[0] * (x[0] - x[1]) + b[0] * (y[0] - y[1]);
    cases[CASE_SMALL_AREA] = (area >= 1 && area <= 255) || (area <= -1 && area >= -255);
    for (int e = 0; e < 3; e++) begin
      if (area < 0) begin
        a[e] = -a[e];
        b[e] = -b[e];
      end
      shift = 0;
      while (shift < 11 && ((a[e] >>> shift) < -2048 || (a[e] >>> shift) > 2047 ||
                            (b[e] >>> shift) < -2048 || (b[e] >>> shift) > 2047)) begin
        shift++;
      end
      cases[CASE_A_LIMIT] |= area != 0 && a[e] == -(64'sd2048 <<< shift);
    end
    return cases;
  endfunction

  // PRIMITIVES
  // eof_percent sets the share of end-of-frame tokens; the rest is a mix of
  // local triangles of every size, degenerate ones, edge values and
  // coordinates out of range, in that order of weight.
  function automatic logic [PRIM_BITS-1:0] random_primitive(input int eof_percent);
    longint               coord[6];
    longint               centre_x;
    longint               centre_y;
    longint               reach;
    int                   kind;
    logic [PRIM_BITS-1:0] data;
    logic [31:0]          prim_id;

    prim_id = 32'(next_random());
    if (chance(eof_percent)) begin
      data = random_bits();
      data[176] = 1'b1;
      return data;
    end
    if (chance(directed_percent)) begin
      return directed_primitive(prim_id);
    end
    kind = int'(below(100));
    if (kind < 3) begin
      data = random_bits();
      data[176] = 1'b0;
      return data;
    end
    if (kind < 8) begin
      for (int k = 0; k < 6; k++) begin
        coord[k] = between(-RANGE, RANGE - 1);
      end
      coord[below(6)] = chance(50) ? RANGE + longint'(below(64'd6291456)) : -RANGE - 1 - longint'(below(64'd6291456));
    end else if (kind < 16) begin
      for (int k = 0; k < 6; k++) begin
        coord[k] = chance(60) ? special_coordinate() : between(-RANGE, RANGE - 1);
      end
    end else if (kind < 24) begin
      // zero area: a repeated vertex or three vertices on one line
      centre_point(coord[0], coord[1]);
      reach = 64'sd1 <<< between(0, 20);
      coord[2] = clamp_coordinate(coord[0] + between(-reach, reach));
      coord[3] = clamp_coordinate(coord[1] + between(-reach, reach));
      if (chance(30)) begin
        coord[4] = coord[2 * int'(below(2))];
        coord[5] = coord[4] == coord[0] ? coord[1] : coord[3];
      end else begin
        coord[4] = clamp_coordinate(coord[0] + between(-3, 3) * (coord[2] - coord[0]));
        coord[5] = clamp_coordinate(coord[1] + (coord[4] - coord[0]) / ((coord[2] == coord[0]) ? 1 : (coord[2] - coord[0]))
                                    * (coord[3] - coord[1]));
      end
    end else begin
      // a local triangle, of any size from a pixel to the whole range
      centre_point(centre_x, centre_y);
      reach = 64'sd1 <<< between(2, 22);
      for (int v = 0; v < 3; v++) begin
        coord[2*v]   = clamp_coordinate(centre_x + between(-reach, reach));
        coord[2*v+1] = clamp_coordinate(centre_y + between(-reach, reach));
        if (chance(10)) begin
          coord[2*v] = (coord[2*v] / MACRO) * MACRO;
        end
        if (chance(10)) begin
          coord[2*v+1] = (coord[2*v+1] / TILE) * TILE;
        end
      end
      if (chance(5)) begin
        coord[2 * int'(below(3))] = coord[2 * int'(below(3))];
      end
    end
    return pack_primitive(prim_id, coord);
  endfunction

  // HANDSHAKES
  // A ready or valid that follows one of several patterns, changed now and
  // then: always high, mostly high, half the time, mostly low, and bursts.
  typedef struct {
    int unsigned pattern;
    int unsigned left;
    bit          burst_level;
  } pattern_t;

  function automatic bit pattern_level(ref pattern_t state);
    if (state.left == 0) begin
      state.pattern = int'(below(5));
      state.left    = int'(between(16, 4000));
    end
    state.left--;
    case (state.pattern)
      0:       return 1'b1;
      1:       return chance(90);
      2:       return chance(50);
      3:       return chance(15);
      default: begin
        if (chance(6)) begin
          state.burst_level = ~state.burst_level;
        end
        return state.burst_level;
      end
    endcase
  endfunction

  // SCREEN SIZE
  // Macro-tile columns and rows of the frame. An empty screen (0 columns
  // or 0 rows) has its own weight, because a uniform draw gives it in
  // about one screen of a hundred.
  function automatic void random_screen(output logic [5:0] columns, output logic [4:0] rows);
    columns = chance(70) ? 6'd32 : 6'(below(33));
    rows    = chance(70) ? 5'd16 : 5'(below(17));
    if (chance(8)) begin
      columns = chance(50) ? 6'd0 : columns;
      rows    = columns == 0 && chance(70) ? rows : 5'd0;
    end
  endfunction

  // RESETS
  // A reset length of exactly the minimum in a third of the resets, else
  // up to four times the minimum, now and then far longer.
  function automatic int unsigned reset_length(input int unsigned minimum);
    if (chance(33)) begin
      return minimum;
    end
    if (chance(5)) begin
      return int'(between(minimum, 64 * minimum));
    end
    return int'(between(minimum, 4 * minimum));
  endfunction

  // TEST ENABLE
  // Every fourth seed runs with the test enable toggling, the rest hold it
  // low as in func.
  function automatic bit scan_run(input int unsigned seed);
    return seed % 4 == 0;
  endfunction

  function automatic bit scan_level(input bit toggling, ref pattern_t state);
    if (!toggling) begin
      return 1'b0;
    end
    return !pattern_level(state);
  endfunction

endpackage
