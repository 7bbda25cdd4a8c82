// Block index allocator: hands out list indices in order against per-bank tokens.
module nqb_block_alloc
  import nqb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  frame_start,
  input  logic [INDEX_W-1:0]                    list_limit,  // frame copy
  input  logic [BANKS-1:0][1:0]                 take,        // tokens used this cycle, 0 to 2
  input  logic [BANKS-1:0]                      want,        // bank needed an index, registered
  output logic [BANKS-1:0][1:0]                 token,       // tokens held, 0 to 2
  output logic                                  exhausted,
  output logic [BANKS-1:0][1:0][INDEX_W-1:0]    index,       // for last cycle's takes, in order
  output logic [INDEX_W:0]                      blocks_used
);

  // A token is a promise of one index, not an index. The value is given in
  // the cycle after the take, in bank order, so that the indices used in a
  // frame are exactly 0 to blocks_used-1 and none is left unused in a pool.

  logic [BANKS-1:0][1:0] take_q;
  logic [INDEX_W-1:0]    base;               // indices handed out
  logic [INDEX_W-1:0]    remaining;          // list_limit - base
  logic                  exhausted_q;

  // INDEX VALUES
  // An index is base plus at most 15, so only the low five bits are added
  // and the upper bits choose between base and a registered base + 32.
  logic [INDEX_W-6:0] base_upper_next;       // base[27:5] + 1

  always_comb begin
    logic [4:0] preceding;
    logic [5:0] low_first;
    logic [5:0] low_second;
    preceding = '0;
    for (int b = 0; b < BANKS; b++) begin
      low_first   = {1'b0, base[4:0]} + {1'b0, preceding};
      low_second  = low_first + 6'd1;
      index[b][0] = {low_first[5] ? base_upper_next : base[INDEX_W-1:5], low_first[4:0]};
      index[b][1] = {low_second[5] ? base_upper_next : base[INDEX_W-1:5], low_second[4:0]};
      preceding   = preceding + 5'(take_q[b]);
    end
  end

  logic [4:0] taken_count;
  logic [4:0] token_count;

  always_comb begin
    taken_count = '0;
    token_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken_count = taken_count + 5'(take_q[b]);
      token_count = token_count + 5'(token[b]);
    end
  end

  // POOL
  // Tokens held plus takes not yet counted never exceed remaining, so the
  // pool cannot go negative. With 64 or more left every bank may hold two
  // tokens. Below that one token a cycle goes to the first bank that needs
  // an index, and tokens of the others are recalled, so no bank keeps a
  // promise another one needs.
  logic             plenty;
  logic             pool_left;
  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0] first;
  logic [BANKS-1:0] grant;
  logic [BANKS-1:0] recall;

  assign plenty    = |remaining[INDEX_W-1:6];
  assign pool_left = {1'b0, remaining[5:0]} > (7'(taken_count) + 7'(token_count));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = (token[b] != 2'd2) & (plenty | want[b]);
      recall[b]    = ~plenty & ~want[b];
    end
  end

  assign first = candidate & ~(candidate - BANKS'(1));
  assign grant = plenty ? candidate : (first & {BANKS{pool_left}});

  // STATE
  logic [INDEX_W-1:0] base_following;

  assign base_following = base + INDEX_W'(taken_count);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      token           <= '0;
      take_q          <= '0;
      base            <= '0;
      base_upper_next <= (INDEX_W-5)'(1);
      remaining       <= frame_start ? list_limit : '0;
      exhausted_q     <= ~frame_start | (list_limit == '0);
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        token[b] <= (recall[b] ? 2'd0 : token[b] - take[b]) + 2'(grant[b]);
      end
      take_q          <= take;
      base            <= base_following;
      base_upper_next <= base_following[INDEX_W-1:5] + (INDEX_W-5)'(1);
      remaining       <= remaining - INDEX_W'(taken_count);
      exhausted_q     <= (remaining == INDEX_W'(taken_count));
    end
  end

  assign exhausted   = exhausted_q;
  assign blocks_used = {1'b0, base};

endmodule
