// Shared parameters and types of the Newquay-BIN binner.
package nqb_pkg;

  // SIZING
  localparam int LANES = 2;                  // macro-tiles tested per cycle, 2 to 5
  localparam int BANKS = 8;
  localparam int LINES = 64;                 // tail lines per bank
  localparam int SLOTS = 5;                  // entries per list block

  // FIELD WIDTHS
  localparam int PRIM_ID_W  = 32;
  localparam int COORD_W    = 24;            // signed 16.8 pixels
  localparam int MASK_W     = 64;
  localparam int MT_W       = 9;             // {my[3:0], mx[4:0]}
  localparam int INDEX_W    = 28;            // block index
  localparam int ADDR_W     = 40;
  localparam int BLOCK_W    = 512;
  localparam int ENTRY_W    = PRIM_ID_W + MASK_W;
  localparam int TAG_W      = 29;            // queue tag {kind, index}
  localparam int EDGE_A_W   = 23;            // A and B of an edge
  localparam int EDGE_M_W   = 38;            // exact edge value at a macro-tile origin
  localparam int TERM_W     = 20;            // X and Y tile terms
  localparam int REDUCED_W  = 21;            // reduced edge value R
  localparam int SCAN_CHAINS = 32;

  // PRIMITIVE FIELDS
  localparam int PRIM_EOF_BIT = 176;

  // LIST BLOCK FIELDS
  localparam int LINK_NEXT_LSB  = 480;
  localparam int LINK_COUNT_LSB = 508;
  localparam int LINK_LAST_BIT  = 511;

  // BANK MAPPING
  function automatic logic [2:0] bank_of(input logic [MT_W-1:0] mt);
    return {mt[5], mt[1:0]};
  endfunction

  function automatic logic [5:0] line_of(input logic [MT_W-1:0] mt);
    return {mt[8:6], mt[4:2]};
  endfunction

  // ENTRY
  typedef struct packed {
    logic [MT_W-1:0]      mt;                // macro-tile {my, mx}
    logic [PRIM_ID_W-1:0] prim_id;
    logic [MASK_W-1:0]    mask;
  } entry_t;

  // FRAME PARAMETERS
  typedef struct packed {
    logic [ADDR_W-7:0]  list_base;           // address bits 39:6
    logic [INDEX_W-1:0] list_limit;
    logic [ADDR_W-7:0]  head_base;           // address bits 39:6
    logic [12:0]        width;               // pixels
    logic [12:0]        height;              // pixels
  } frame_params_t;

  // REGISTER SIDE TO CORE
  typedef struct packed {
    logic          start_req;                // level, held until start_ack or core reset
    frame_params_t params;                   // stable while start_req is high
  } command_t;

  // CORE TO REGISTER SIDE
  typedef struct packed {
    logic               in_reset;            // core logic is in reset
    logic               start_ack;           // follows start_req once the frame is taken
    logic               busy;                // frame taken and not complete
    logic               overflow;            // current or last frame
    logic               error;               // current or last frame
    logic [ADDR_W-1:0]  error_addr;
    logic [1:0]         error_resp;
    logic [INDEX_W:0]   blocks_used;
    logic [31:0]        entries_dropped;
    logic [31:0]        prims_discarded;
  } core_status_t;

  // FRONT END
  // Setup hands the walker each edge scaled by 2**(11-s), so that the
  // reduced value R >>> 4 sits at a fixed bit of every sum.
  localparam int WALK_U_W   = 49;            // scaled edge value at a window origin
  localparam int WALK_H_W   = 24;            // scaled value >>> 11, clamped
  localparam int WALK_OFF_W = 33;            // scaled offsets of the window positions
  localparam int SCALED_W   = 23;            // A and B scaled by 2**(11-s)
  localparam int COARSE_R_W = 17;            // R >>> 4
  localparam int COARSE_T_W = 16;            // X/16 and Y/16
  localparam int WINDOWS    = 8;             // macro-tiles in a 4x2 window

  typedef struct packed {
    logic [WALK_U_W-1:0]        u0;          // row 0 of the window
    logic [WALK_U_W-1:0]        u1;          // row 1 of the window
    logic [WALK_H_W-1:0]        h0;
    logic [WALK_H_W-1:0]        h1;
  } walk_window_t;

  typedef struct packed {
    logic [SCALED_W-1:0]        au;
    logic [SCALED_W-1:0]        bu;
    logic                       shifted;     // s > 0
    logic [3:0][WALK_OFF_W-1:0] test_offset; // first-level corner, by column
    logic [3:1][WALK_OFF_W-1:0] value_offset;
  } walk_edge_t;

  typedef struct packed {
    logic                 eof;
    logic [PRIM_ID_W-1:0] prim_id;
    logic [2:0]           wx_lo;
    logic [2:0]           wx_hi;
    logic [2:0]           wy_lo;
    logic [2:0]           wy_hi;
    logic [1:0]           mx_lo;             // column inside the first window
    logic [1:0]           mx_hi;             // column inside the last window
    logic                 my_lo;
    logic                 my_hi;
    logic                 single_column;     // first window ends its row
    logic                 single_window;
    walk_edge_t [2:0]     edges;
  } walk_prim_t;

  // Scaled value >>> 11 clamped to WALK_H_W bits; the offsets added to it stay
  // below 2**21, so a clamped value gives the same test and saturated R.
  function automatic logic [WALK_H_W-1:0] walk_clamp(input logic [WALK_U_W-12:0] high);
    if (high[WALK_U_W-12:WALK_H_W-1] == '0 || high[WALK_U_W-12:WALK_H_W-1] == '1) begin
      return high[WALK_H_W-1:0];
    end
    return {high[WALK_U_W-12], {(WALK_H_W-1){~high[WALK_U_W-12]}}};
  endfunction

endpackage
