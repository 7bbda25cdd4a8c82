// HAND-WORKED TRIANGLES
// Each expectation below was worked out on paper from the formulas of the
// Tile test section, then checked against the closed geometry. Coordinates
// are raw 1/256-pixel values (pixels times 256). Arguments of hand_case:
// name, x0, y0, x1, y1, x2, y2, width, height, discard, then up to two
// expected entries as (macro-tile, mask), with -1 for none. Arguments of
// hand_edge: edge, A, B, C, s, then one macro-tile (mx, my) with M and R.

// RIGHT TRIANGLE (20,20) (60,20) (20,50) PIXELS
// D = 78,643,200 > 0, no flip, only macro-tile 0.
// Edge 0: A = -7680, B = -10240, s = 3 (B >>> 2 = -2560 is out of range),
//   M = C >>> 8 = 665,600, R = 83,200 + 256, tile test 3i + 4j <= 16.
// Edge 1: A = 7680, B = 0, s = 2, R = -38,400 + 256, tile test i >= 1.
// Edge 2: A = 0, B = 10240, s = 3, R = -25,600 + 256, tile test j >= 1.
// Mask: (1..4, 1), (1..2, 2), (1, 3). Tile (4, 1) passes each edge on its
// own corner although the triangle ends at x = 60, which is allowed.
hand_case("right 40x30", 5120, 5120, 15360, 5120, 5120, 12800, 4096, 2048, 0,
          0, 64'h0000_0000_0206_1e00, -1, 64'h0);
hand_edge(0, -7680, -10240, 170393600, 3, 0, 0, 665600, 83456);
hand_edge(1, 7680, 0, -39321600, 2, 0, 0, -153600, -38144);
hand_edge(2, 0, 10240, -52428800, 3, 0, 0, -204800, -25344);

// SAME TRIANGLE, OTHER ORIENTATION
// D = -78,643,200, so every edge is negated. The negated edges are those of
// the case above, edge 0 as before and edges 1 and 2 exchanged.
hand_case("right 40x30 reversed", 5120, 5120, 5120, 12800, 15360, 5120, 4096, 2048, 0,
          0, 64'h0000_0000_0206_1e00, -1, 64'h0);
hand_edge(0, -7680, -10240, 170393600, 3, 0, 0, 665600, 83456);
hand_edge(1, 0, 10240, -52428800, 3, 0, 0, -204800, -25344);
hand_edge(2, 7680, 0, -39321600, 2, 0, 0, -153600, -38144);

// ACROSS THE MACRO-TILE BOUNDARY (120,8) (136,8) (120,24) PIXELS
// Macro-tiles 0 and 1. Edge 0: A = B = -4096, s = 1. Edges 1 and 2 have
// 4096 and need s = 2, because 4096 >>> 1 = 2048 is above 2047.
// Macro-tile 0: R = 294,912 + 256, -122,880 + 256, -8,192 + 256, tile tests
//   i + j <= 9, i >= 7 and every j, so tiles (7, 0..2).
// Macro-tile 1: R = 32,768 + 256, 8,192 + 256, -8,192 + 256, tile test
//   i + j <= 1, so tiles (0, 0), (1, 0) and (0, 1).
hand_case("straddle", 30720, 2048, 34816, 2048, 30720, 6144, 4096, 2048, 0,
          0, 64'h0000_0000_0080_8080, 1, 64'h0000_0000_0000_0103);
hand_edge(0, -4096, -4096, 150994944, 1, 0, 0, 589824, 295168);
hand_edge(0, -4096, -4096, 150994944, 1, 1, 0, 65536, 33024);
hand_edge(1, 4096, 0, -125829120, 2, 1, 0, 32768, 8448);
hand_edge(2, 0, 4096, -8388608, 2, 1, 0, -32768, -7936);

// CORNER ON A MACRO-TILE CORNER (128,16) (160,16) (128,48) PIXELS
// xmin is exactly 128 pixels, so the bounding box starts at macro-tile 1.
// Edge 0: A = B = -8192, s = 2 (-8192 >>> 2 = -2048 is in range), M = 393,216,
//   R = 98,304 + 256, tile test i + j <= 3.
// Edge 1: A = 8192, s = 3, M = 0, R = 256, every tile.
// Edge 2: B = 8192, s = 3, M = -131,072, R = -16,384 + 256, tile test j >= 0
//   because the edge lies on y = 16, the boundary of tile row 0.
hand_case("on macro-tile edge", 32768, 4096, 40960, 4096, 32768, 12288, 4096, 2048, 0,
          1, 64'h0000_0000_0103_070f, -1, 64'h0);
hand_edge(0, -8192, -8192, 369098752, 2, 1, 0, 393216, 98560);
hand_edge(1, 8192, 0, -268435456, 3, 1, 0, 0, 256);
hand_edge(2, 0, 8192, -33554432, 3, 1, 0, -131072, -16128);

// Same triangle on a screen of 128 pixels: one column of macro-tiles, so the
// bounding box is empty. No entry, and not discarded.
hand_case("clamped by screen", 32768, 4096, 40960, 4096, 32768, 12288, 128, 128, 0,
          -1, 64'h0, -1, 64'h0);

// SUBPIXEL TRIANGLE, NO SHIFT
// Raw (300,300) (1300,300) (300,1300). Every |A| and |B| is 1000, so s = 0,
// R = M with no margin. C of edges 1 and 2 is -300,000, and -300,000 >>> 8
// is -1172 (floor). Edge 0: M = 6250, tile test 6250 >= 16000 (i + j).
hand_case("subpixel", 300, 300, 1300, 300, 300, 1300, 4096, 2048, 0,
          0, 64'h0000_0000_0000_0001, -1, 64'h0);
hand_edge(0, -1000, -1000, 1600000, 0, 0, 0, 6250, 6250);
hand_edge(1, 1000, 0, -300000, 0, 0, 0, -1172, -1172);

// DISCARDS AND OFF-SCREEN
// Collinear: D = -2560 * 2560 + 2560 * 2560 + 0 = 0.
hand_case("collinear", 2560, 2560, 5120, 5120, 7680, 7680, 4096, 2048, 1,
          -1, 64'h0, -1, 64'h0);
hand_case("repeated vertex", 2560, 2560, 2560, 2560, 7680, 9000, 4096, 2048, 1,
          -1, 64'h0, -1, 64'h0);
// 8192.0 pixels is 2**21 raw, the first value outside the range.
hand_case("x at +8192", 2097152, 0, 0, 5000, 5000, 5000, 4096, 2048, 1,
          -1, 64'h0, -1, 64'h0);
hand_case("y below -8192", 0, -2097153, 0, 5000, 5000, 5000, 4096, 2048, 1,
          -1, 64'h0, -1, 64'h0);
// -8192.0 pixels is accepted. The triangle lies left of the screen.
hand_case("x at -8192", -2097152, 0, -2000000, 0, -2097152, 100000, 4096, 2048, 0,
          -1, 64'h0, -1, 64'h0);
// Right of a 4096-pixel screen: mx_lo = 39 is above mx_hi = 31.
hand_case("right of screen", 1280000, 25600, 1305600, 25600, 1280000, 51200, 4096, 2048, 0,
          -1, 64'h0, -1, 64'h0);
