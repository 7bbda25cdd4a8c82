// Checks the reference binning model against exact integer geometry on random and hand-worked triangles.
//
// Plusargs:
//   +seed=N         random sequence (default 1)
//   +triangles=N    random triangles (default 24000), each binned on the full
//                   4096x2048 screen and on a random smaller one
//   +strict_bbox    count as misses the tiles that touch the triangle only on
//                   the line x = 128 * mx_lo (or y = 128 * my_lo), which the
//                   bounding box rule leaves out when a vertex lies exactly on
//                   a macro-tile boundary
//   +perturb=miss   clears, in the model's result, the bit of one touched tile
//                   of the first random triangle that touches one; the run
//                   must then fail
//   +perturb=stray  adds an entry for macro-tile 511 to the first random
//                   triangle whose bounding box leaves it out; the run must
//                   then fail
module exact_tb;
  import nqb_ref_pkg::*;

  localparam longint TILE = 4096;            // 16 pixels in raw units
  localparam longint MACRO = 32768;          // 128 pixels in raw units
  localparam longint RANGE = 64'sd2097152;   // 2**21 raw units
  localparam int     FULL_WIDTH = 4096;
  localparam int     FULL_HEIGHT = 2048;
  localparam int     KINDS = 12;
  localparam int     REPORT_LIMIT = 20;

  // RUN CONTROL
  int unsigned seed = 1;
  int unsigned triangle_total = 24000;
  bit          strict_bbox;
  string       perturb = "";
  bit          perturb_done;
  bit          random_phase;

  // COUNTERS
  longint binned;
  longint discards;
  longint off_screen;
  longint tiles_touched;
  longint tiles_set;
  longint boundary_contacts;
  longint hand_checks;
  longint failures;
  longint kind_count[KINDS];
  longint shift_count[12];
  longint saturated_high;
  longint lowest_reduced = 0;
  longint first_level_rejects;
  longint empty_masks;

  // RANDOM SOURCE
  // A local xorshift keeps the triangles the same on every simulator.
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint pick(input longint low, input longint high);
    longint unsigned span = longint'(high - low) + 1;
    return low + longint'(next_random() % span);
  endfunction

  function automatic bit chance(input int percent);
    return pick(0, 99) < percent;
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    longint quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
      quotient--;
    return quotient;
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("MISS %s", message);
  endfunction

  // EXACT GEOMETRY
  // Edge k runs from vertex k+1 to vertex k+2. Its normal is turned to the
  // inside, so the triangle projects onto it as [0, depth].
  typedef struct {
    longint x_low;
    longint x_high;
    longint y_low;
    longint y_high;
    longint nx[3];
    longint ny[3];
    longint offset[3];                       // projection of the edge's first vertex
    longint depth[3];                        // twice the area
    longint largest[3];                      // max(|nx|, |ny|)
  } shape_t;

  function automatic void describe(input longint x[3], input longint y[3], output shape_t shape);
    longint twice_area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);

    shape.x_low = x[0];
    shape.x_high = x[0];
    shape.y_low = y[0];
    shape.y_high = y[0];
    for (int v = 1; v < 3; v++) begin
      shape.x_low = (x[v] < shape.x_low) ? x[v] : shape.x_low;
      shape.x_high = (x[v] > shape.x_high) ? x[v] : shape.x_high;
      shape.y_low = (y[v] < shape.y_low) ? y[v] : shape.y_low;
      shape.y_high = (y[v] > shape.y_high) ? y[v] : shape.y_high;
    end

    for (int k = 0; k < 3; k++) begin
      int a = (k + 1) % 3;
      int b = (k + 2) % 3;
      longint nx = y[a] - y[b];
      longint ny = x[b] - x[a];
      if (twice_area < 0) begin
        nx = -nx;
        ny = -ny;
      end
      shape.nx[k] = nx;
      shape.ny[k] = ny;
      shape.offset[k] = nx * x[a] + ny * y[a];
      shape.depth[k] = nx * x[k] + ny * y[k] - shape.offset[k];
      nx = (nx < 0) ? -nx : nx;
      ny = (ny < 0) ? -ny : ny;
      shape.largest[k] = (nx > ny) ? nx : ny;
    end
  endfunction

  // Separating axes of a triangle and an axis-aligned box: the two axes and
  // the three edge normals. Both sets are closed, so a shared point counts.
  function automatic bit box_touched(input shape_t shape, input longint left, input longint right,
                                     input longint top, input longint bottom);
    if (shape.x_high < left || shape.x_low > right || shape.y_high < top || shape.y_low > bottom)
      return 0;
    for (int k = 0; k < 3; k++) begin
      longint nx = shape.nx[k];
      longint ny = shape.ny[k];
      longint box_low = ((nx >= 0) ? nx * left : nx * right) + ((ny >= 0) ? ny * top : ny * bottom);
      longint box_high = ((nx >= 0) ? nx * right : nx * left) + ((ny >= 0) ? ny * bottom : ny * top);
      if (box_high - shape.offset[k] < 0 || box_low - shape.offset[k] > shape.depth[k])
        return 0;
    end
    return 1;
  endfunction

  // A set tile must lie within a quarter pixel of every edge: at its corner
  // furthest inside, floor(E / 256) >= -max(|A|, |B|) / 4. This is the
  // margin that the reduced test may add.
  function automatic bit tile_near_edges(input shape_t shape, input longint tile_x, input longint tile_y);
    longint left = TILE * tile_x;
    longint top = TILE * tile_y;
    for (int k = 0; k < 3; k++) begin
      longint nx = shape.nx[k];
      longint ny = shape.ny[k];
      longint best = nx * ((nx >= 0) ? left + TILE : left) + ny * ((ny >= 0) ? top + TILE : top) -
                     shape.offset[k];
      if (4 * floor_div(best, 256) + shape.largest[k] < 0)
        return 0;
    end
    return 1;
  endfunction

  // ONE TRIANGLE ON ONE SCREEN
  function automatic void check_triangle(input longint x[3], input longint y[3], input int width,
                                         input int height, input string label, ref ref_hit_t hits[$]);
    logic [255:0] prim = make_prim(32'(binned), int'(x[0]), int'(y[0]), int'(x[1]), int'(y[1]),
                                   int'(x[2]), int'(y[2]));
    bit discard;
    bit expect_discard;
    logic [63:0] mask_of[512];
    shape_t shape;
    int columns = (width + 127) / 128;
    int rows = (height + 127) / 128;
    longint x_low;
    longint x_high;
    longint y_low;
    longint y_high;
    longint mx_low;
    longint mx_high;
    longint my_low;
    longint my_high;
    string where;

    binned++;
    mask_of = '{default: '0};
    columns = (columns > 32) ? 32 : columns;
    rows = (rows > 16) ? 16 : rows;
    where = $sformatf("%s (%0d,%0d) (%0d,%0d) (%0d,%0d) on %0dx%0d", label, x[0], y[0], x[1], y[1],
                      x[2], y[2], width, height);

    bin_primitive(prim, width, height, discard, hits);

    // Expected discard
    expect_discard = 0;
    for (int v = 0; v < 3; v++)
      if (x[v] < -RANGE || x[v] >= RANGE || y[v] < -RANGE || y[v] >= RANGE)
        expect_discard = 1;
    if (!expect_discard && (x[1] - x[0]) * (y[2] - y[0]) == (x[2] - x[0]) * (y[1] - y[0]))
      expect_discard = 1;
    if (discard != expect_discard)
      fail($sformatf("discard %0d, expected %0d: %s", discard, expect_discard, where));
    if (discard) begin
      discards++;
      if (hits.size() != 0)
        fail($sformatf("discarded with %0d entries: %s", hits.size(), where));
      return;
    end

    describe(x, y, shape);
    x_low = shape.x_low;
    x_high = shape.x_high;
    y_low = shape.y_low;
    y_high = shape.y_high;
    mx_low = floor_div(x_low, MACRO);
    mx_high = floor_div(x_high, MACRO);
    my_low = floor_div(y_low, MACRO);
    my_high = floor_div(y_high, MACRO);

    // Perturbed result
    if (perturb == "stray" && random_phase && !perturb_done && hits.size() != 0 &&
        (mx_high < 31 || my_high < 15)) begin
      hits.push_back('{mt: 511, mask: 64'h1});
      perturb_done = 1;
      $display("PERTURB added macro-tile 511: %s", where);
    end

    // Entries
    if (hits.size() == 0)
      off_screen++;
    for (int h = 0; h < hits.size(); h++) begin
      int unsigned mt = hits[h].mt;
      longint mx = mt % 32;
      longint my = mt / 32;
      if (h > 0 && mt <= hits[h - 1].mt)
        fail($sformatf("macro-tile %0d out of raster order: %s", mt, where));
      if (hits[h].mask == '0)
        fail($sformatf("macro-tile %0d has an empty mask: %s", mt, where));
      if (mt >= 512 || mx >= columns || my >= rows)
        fail($sformatf("macro-tile %0d off the screen: %s", mt, where));
      if (mx < mx_low || mx > mx_high || my < my_low || my > my_high)
        fail($sformatf("macro-tile %0d outside the bounding box: %s", mt, where));
      if (mt < 512)
        mask_of[mt] = hits[h].mask;
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (hits[h].mask[bit_index]) begin
          tiles_set++;
          if (!tile_near_edges(shape, 8 * mx + bit_index % 8, 8 * my + bit_index / 8))
            fail($sformatf("tile %0d of macro-tile %0d is more than a quarter pixel outside: %s",
                           bit_index, mt, where));
        end
    end

    // Touched tiles
    for (longint tile_y = (floor_div(y_low, TILE) - 1 > 0) ? floor_div(y_low, TILE) - 1 : 0;
         tile_y <= floor_div(y_high, TILE) && tile_y < 8 * rows; tile_y++)
      for (longint tile_x = (floor_div(x_low, TILE) - 1 > 0) ? floor_div(x_low, TILE) - 1 : 0;
           tile_x <= floor_div(x_high, TILE) && tile_x < 8 * columns; tile_x++)
        if (box_touched(shape, TILE * tile_x, TILE * (tile_x + 1), TILE * tile_y, TILE * (tile_y + 1))) begin
          int unsigned mt = int'(32 * (tile_y / 8) + tile_x / 8);
          int bit_index = int'(8 * (tile_y % 8) + tile_x % 8);
          bit is_set = mask_of[mt][bit_index];
          bit on_low_boundary = (tile_x / 8 == mx_low - 1 && x_low % MACRO == 0) ||
                                (tile_y / 8 == my_low - 1 && y_low % MACRO == 0);

          tiles_touched++;
          if (perturb == "miss" && random_phase && !perturb_done && is_set) begin
            is_set = 0;
            perturb_done = 1;
            $display("PERTURB cleared tile %0d of macro-tile %0d: %s", bit_index, mt, where);
          end
          if (!is_set && on_low_boundary && !strict_bbox)
            boundary_contacts++;
          else if (!is_set)
            fail($sformatf("touched tile %0d of macro-tile %0d not set: %s", bit_index, mt, where));
        end
  endfunction

  // RANDOM TRIANGLES
  function automatic void random_point(input longint center_x, input longint center_y, input longint spread,
                                       output longint px, output longint py);
    px = center_x + pick(-spread, spread);
    py = center_y + pick(-spread, spread);
  endfunction

  function automatic longint clamp_range(input longint value);
    return (value < -RANGE) ? -RANGE : (value >= RANGE) ? RANGE - 1 : value;
  endfunction

  function automatic void make_triangle(input int kind, output longint x[3], output longint y[3]);
    longint center_x = pick(-64 * 256, (FULL_WIDTH + 64) * 256);
    longint center_y = pick(-64 * 256, (FULL_HEIGHT + 64) * 256);
    longint swap;

    case (kind)
      // Small, a few tiles
      0: for (int v = 0; v < 3; v++)
           random_point(center_x, center_y, 48 * 256, x[v], y[v]);

      // Medium, a few macro-tiles
      1: for (int v = 0; v < 3; v++)
           random_point(center_x, center_y, 600 * 256, x[v], y[v]);

      // Large, anywhere in the coordinate range
      2: for (int v = 0; v < 3; v++) begin
           x[v] = pick(-RANGE, RANGE - 1);
           y[v] = pick(-RANGE, RANGE - 1);
         end

      // Thin, third vertex a few raw units off the line of the other two
      3: begin
        longint step = pick(0, 1024);
        random_point(center_x, center_y, chance(20) ? RANGE / 2 : 2000 * 256, x[0], y[0]);
        random_point(center_x, center_y, chance(20) ? RANGE / 2 : 2000 * 256, x[1], y[1]);
        x[2] = clamp_range(x[0] + (x[1] - x[0]) * step / 1024 + pick(-3, 3));
        y[2] = clamp_range(y[0] + (y[1] - y[0]) * step / 1024 + pick(-3, 3));
      end

      // Far off the screen, on one side
      4: for (int v = 0; v < 3; v++) begin
           case (int'(kind_count[4] % 4))
             0: x[v] = pick(-RANGE, -4096);
             1: x[v] = pick(FULL_WIDTH * 256 + 4096, RANGE - 1);
             2: x[v] = pick(-RANGE, RANGE - 1);
             default: x[v] = pick(-RANGE, RANGE - 1);
           endcase
           case (int'(kind_count[4] % 4))
             2: y[v] = pick(-RANGE, -4096);
             3: y[v] = pick(FULL_HEIGHT * 256 + 4096, RANGE - 1);
             default: y[v] = pick(-RANGE, RANGE - 1);
           endcase
         end

      // Vertices on tile corners, some one raw unit off
      5: for (int v = 0; v < 3; v++) begin
           x[v] = TILE * floor_div(center_x, TILE) + TILE * pick(-12, 12);
           y[v] = TILE * floor_div(center_y, TILE) + TILE * pick(-12, 12);
           if (chance(25))
             x[v] += pick(-1, 1);
           if (chance(25))
             y[v] += pick(-1, 1);
         end

      // Vertices on macro-tile boundaries and edges
      6: for (int v = 0; v < 3; v++) begin
           x[v] = MACRO * floor_div(center_x, MACRO) + MACRO * pick(-2, 2);
           y[v] = MACRO * floor_div(center_y, MACRO) + MACRO * pick(-2, 2);
           if (chance(40))
             x[v] += TILE * pick(0, 7);
           if (chance(40))
             y[v] += TILE * pick(0, 7);
           if (chance(15))
             x[v] += pick(-1, 1);
         end

      // Degenerate: collinear or a repeated vertex
      7: begin
        longint dx = pick(-300, 300);
        longint dy = pick(-300, 300);
        random_point(center_x, center_y, 0, x[0], y[0]);
        if (chance(25)) begin
          x[1] = x[0];
          y[1] = y[0];
          random_point(center_x, center_y, 9000, x[2], y[2]);
        end else begin
          longint first = pick(-60, 60);
          longint second = pick(-60, 60);
          x[1] = x[0] + first * dx;
          y[1] = y[0] + first * dy;
          x[2] = x[0] + second * dx;
          y[2] = y[0] + second * dy;
        end
      end

      // One coordinate outside the accepted range, or exactly at its ends
      8: begin
        int slot = int'(pick(0, 5));
        longint value;
        for (int v = 0; v < 3; v++)
          random_point(center_x, center_y, 40 * 256, x[v], y[v]);
        case (int'(pick(0, 3)))
          0: value = pick(RANGE, 64'sd8388607);
          1: value = pick(-64'sd8388608, -RANGE - 1);
          2: value = RANGE;
          default: value = chance(50) ? -RANGE : RANGE - 1;
        endcase
        if (slot < 3)
          x[slot] = value;
        else
          y[slot - 3] = value;
      end

      // Axis-aligned legs and extreme slopes
      9: begin
        random_point(center_x, center_y, 0, x[0], y[0]);
        x[1] = clamp_range(x[0] + pick(-1500 * 256, 1500 * 256));
        y[1] = y[0] + (chance(50) ? 0 : pick(-2, 2));
        x[2] = x[0] + (chance(50) ? 0 : pick(-2, 2));
        y[2] = clamp_range(y[0] + pick(-1500 * 256, 1500 * 256));
      end

      // Corners of the coordinate range
      10: for (int v = 0; v < 3; v++) begin
            case (int'(pick(0, 3)))
              0: x[v] = -RANGE;
              1: x[v] = RANGE - 1;
              2: x[v] = pick(-RANGE, RANGE - 1);
              default: x[v] = 0;
            endcase
            case (int'(pick(0, 3)))
              0: y[v] = -RANGE;
              1: y[v] = RANGE - 1;
              2: y[v] = pick(-RANGE, RANGE - 1);
              default: y[v] = 0;
            endcase
          end

      // Near a screen edge or the origin, fractional
      default: begin
        longint edge_x = chance(50) ? 0 : MACRO * pick(1, 32);
        longint edge_y = chance(50) ? 0 : MACRO * pick(1, 16);
        for (int v = 0; v < 3; v++)
          random_point(edge_x, edge_y, 20 * 256, x[v], y[v]);
      end
    endcase

    // Both orientations
    if (chance(50)) begin
      swap = x[1];
      x[1] = x[2];
      x[2] = swap;
      swap = y[1];
      y[1] = y[2];
      y[2] = swap;
    end
  endfunction

  // Entries on a smaller screen are those of the full screen, clipped
  function automatic void compare_screens(ref ref_hit_t full[$], ref ref_hit_t clipped[$], input int width,
                                          input int height, input string label);
    ref_hit_t expected[$];
    int columns = (width + 127) / 128;
    int rows = (height + 127) / 128;

    foreach (full[h])
      if (full[h].mt % 32 < columns && full[h].mt / 32 < rows)
        expected.push_back(full[h]);
    if (expected.size() != clipped.size()) begin
      fail($sformatf("%0d entries on %0dx%0d, %0d on the full screen inside it: %s", clipped.size(), width,
                     height, expected.size(), label));
      return;
    end
    foreach (expected[h])
      if (expected[h].mt != clipped[h].mt || expected[h].mask != clipped[h].mask)
        fail($sformatf("entry %0d differs between screens: %s", h, label));
  endfunction

  // PATHS REACHED IN THE MODEL
  function automatic void count_paths(input longint x[3], input longint y[3]);
    ref_setup_t setup;

    setup_primitive(make_prim(0, int'(x[0]), int'(y[0]), int'(x[1]), int'(y[1]), int'(x[2]), int'(y[2])),
                    FULL_WIDTH, FULL_HEIGHT, setup);
    if (setup.out_of_range || setup.zero_area)
      return;
    for (int e = 0; e < 3; e++)
      shift_count[setup.edges[e].shift]++;
    for (int my = setup.my_lo; my <= setup.my_hi; my++)
      for (int mx = setup.mx_lo; mx <= setup.mx_hi; mx++) begin
        logic [63:0] mask = '1;
        for (int e = 0; e < 3; e++) begin
          longint origin = origin_value(setup.edges[e], mx, my);
          longint unclipped = (origin >>> setup.edges[e].shift) + ((setup.edges[e].shift > 0) ? 256 : 0);
          if (!macro_tile_passes(setup.edges[e], origin)) begin
            first_level_rejects++;
            mask = '0;
          end else begin
            longint reduced = reduced_value(setup.edges[e], origin);
            saturated_high += (unclipped > reduced) ? 1 : 0;
            lowest_reduced = (unclipped < lowest_reduced) ? unclipped : lowest_reduced;
            mask &= edge_mask(setup.edges[e], reduced);
          end
        end
        empty_masks += (mask == '0) ? 1 : 0;
      end
  endfunction

  // HAND CASES
  // The case file only records the cases, and one loop checks them, so the
  // checks are compiled once and not at every case.
  typedef struct {
    string       name;
    int          x[3];
    int          y[3];
    int          width;
    int          height;
    bit          discard;
    int          mt[2];
    logic [63:0] mask[2];
  } hand_case_t;

  typedef struct {
    int     case_index;
    int     e;
    longint a;
    longint b;
    longint c;
    int     shift;
    int     mx;
    int     my;
    longint origin;
    longint reduced;
  } hand_edge_t;

  hand_case_t hand_cases[$];
  hand_edge_t hand_edges[$];

  function automatic void hand_case(input string name, input int x0, input int y0, input int x1, input int y1,
                                    input int x2, input int y2, input int width, input int height,
                                    input bit discard, input int mt0, input logic [63:0] mask0, input int mt1,
                                    input logic [63:0] mask1);
    hand_cases.push_back('{name: name, x: '{x0, x1, x2}, y: '{y0, y1, y2}, width: width, height: height,
                           discard: discard, mt: '{mt0, mt1}, mask: '{mask0, mask1}});
  endfunction

  function automatic void hand_edge(input int e, input longint a, input longint b, input longint c,
                                    input int shift, input int mx, input int my, input longint origin,
                                    input longint reduced);
    hand_edges.push_back('{case_index: hand_cases.size() - 1, e: e, a: a, b: b, c: c, shift: shift, mx: mx,
                           my: my, origin: origin, reduced: reduced});
  endfunction

  function automatic void check_hand_case(input hand_case_t hand);
    longint x[3];
    longint y[3];
    ref_hit_t hits[$];
    ref_hit_t expected[$];
    bit model_discard;
    logic [255:0] prim = make_prim(32'hcafe, hand.x[0], hand.y[0], hand.x[1], hand.y[1], hand.x[2],
                                   hand.y[2]);

    bin_primitive(prim, hand.width, hand.height, model_discard, hits);
    for (int k = 0; k < 2; k++)
      if (hand.mt[k] >= 0)
        expected.push_back('{mt: hand.mt[k], mask: hand.mask[k]});

    hand_checks++;
    if (model_discard != hand.discard)
      fail($sformatf("hand %s: discard %0d, expected %0d", hand.name, model_discard, hand.discard));
    if (hits.size() != expected.size())
      fail($sformatf("hand %s: %0d entries, expected %0d", hand.name, hits.size(), expected.size()));
    else
      foreach (hits[h])
        if (hits[h].mt != expected[h].mt || hits[h].mask != expected[h].mask)
          fail($sformatf("hand %s: entry %0d is %0d %h, expected %0d %h", hand.name, h, hits[h].mt,
                         hits[h].mask, expected[h].mt, expected[h].mask));
    foreach (hits[h])
      $display("hand %-22s entry mt %3d mask %h", hand.name, hits[h].mt, hits[h].mask);
    if (hits.size() == 0)
      $display("hand %-22s no entry, discard %0d", hand.name, model_discard);

    for (int v = 0; v < 3; v++) begin
      x[v] = hand.x[v];
      y[v] = hand.y[v];
    end
    check_triangle(x, y, hand.width, hand.height, {"hand ", hand.name}, hits);
  endfunction

  function automatic void check_hand_edge(input hand_edge_t hand);
    hand_case_t owner = hand_cases[hand.case_index];
    ref_setup_t setup;
    ref_edge_t model;
    longint model_origin;
    longint model_reduced;

    setup_primitive(make_prim(32'hcafe, owner.x[0], owner.y[0], owner.x[1], owner.y[1], owner.x[2],
                              owner.y[2]), owner.width, owner.height, setup);
    model = setup.edges[hand.e];
    model_origin = origin_value(model, hand.mx, hand.my);
    model_reduced = reduced_value(model, model_origin);

    hand_checks++;
    $display("hand %-22s edge %0d: A %0d B %0d C %0d s %0d A' %0d B' %0d at (%0d,%0d) M %0d R %0d",
             owner.name, hand.e, model.a, model.b, model.c, model.shift, model.a_reduced, model.b_reduced,
             hand.mx, hand.my, model_origin, model_reduced);
    if (model.a != hand.a || model.b != hand.b || model.c != hand.c || model.shift != hand.shift ||
        model_origin != hand.origin || model_reduced != hand.reduced)
      fail($sformatf("hand %s edge %0d: expected A %0d B %0d C %0d s %0d M %0d R %0d", owner.name, hand.e,
                     hand.a, hand.b, hand.c, hand.shift, hand.origin, hand.reduced));
  endfunction

  // MAIN
  initial begin
    longint x[3];
    longint y[3];
    ref_hit_t full_hits[$];
    ref_hit_t small_hits[$];

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("triangles=%d", triangle_total));
    void'($value$plusargs("perturb=%s", perturb));
    strict_bbox = $test$plusargs("strict_bbox");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);

    `include "model_hand_cases.svh"
    foreach (hand_cases[k])
      check_hand_case(hand_cases[k]);
    foreach (hand_edges[k])
      check_hand_edge(hand_edges[k]);

    random_phase = 1;
    for (int n = 0; n < triangle_total; n++) begin
      automatic int kind = int'(pick(0, KINDS - 1));
      automatic int width = chance(30) ? 128 * int'(pick(1, 31)) : int'(pick(1, FULL_WIDTH - 1));
      automatic int height = chance(30) ? 128 * int'(pick(1, 15)) : int'(pick(1, FULL_HEIGHT - 1));
      string label;

      // Large triangles cost up to 32,768 tile tests, so they are kept rare
      if (kind == 2 && chance(70))
        kind = 0;
      make_triangle(kind, x, y);
      kind_count[kind]++;
      label = $sformatf("#%0d kind %0d", n, kind);
      check_triangle(x, y, FULL_WIDTH, FULL_HEIGHT, label, full_hits);
      count_paths(x, y);
      check_triangle(x, y, width, height, label, small_hits);
      compare_screens(full_hits, small_hits, width, height, label);
    end

    $display("kinds: small %0d, medium %0d, large %0d, thin %0d, off-screen %0d, tile corners %0d,",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5]);
    $display("       macro-tile edges %0d, degenerate %0d, range %0d, slopes %0d, range corners %0d, origin %0d",
             kind_count[6], kind_count[7], kind_count[8], kind_count[9], kind_count[10], kind_count[11]);
    $display("binned %0d (%0d random triangles on two screens, seed %0d), discarded %0d, no entry %0d",
             binned, triangle_total, seed, discards, off_screen);
    $display("edges by shift 0..11: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", shift_count[0],
             shift_count[1], shift_count[2], shift_count[3], shift_count[4], shift_count[5], shift_count[6],
             shift_count[7], shift_count[8], shift_count[9], shift_count[10], shift_count[11]);
    $display("edge tests: first level failed %0d, R saturated high %0d, lowest R %0d; macro-tiles with empty mask %0d",
             first_level_rejects, saturated_high, lowest_reduced, empty_masks);
    $display("tiles touched and checked %0d, set tiles bounded %0d, hand checks %0d", tiles_touched,
             tiles_set, hand_checks);
    if (strict_bbox)
      $display("touching only on the low boundary line of the bounding box: counted as misses");
    else
      $display("touching only on the low boundary line of the bounding box, left out by it: %0d", boundary_contacts);
    if (perturb != "" && !perturb_done)
      fail($sformatf("perturb=%s found no triangle to perturb", perturb));
    if (failures != 0)
      $fatal(1, "MODEL EXACT FAIL: %0d misses in %0d binned", failures, binned);
    $display("MODEL EXACT PASS: %0d binned, %0d touched tiles, no miss", binned, tiles_touched);
    $finish;
  end

endmodule
