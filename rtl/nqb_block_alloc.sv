// Block index allocator: hands out list indices in order, one token per bank.
module nqb_block_alloc
  import nqb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            frame_start,
  input  logic [INDEX_W-1:0]              list_limit,    // frame copy
  input  logic [BANKS-1:0]                take,          // bank uses its token
  input  logic [BANKS-1:0]                want,          // bank waits for a token
  output logic [BANKS-1:0]                token,
  output logic                            exhausted,
  output logic [BANKS-1:0][INDEX_W-1:0]   index,         // for last cycle's take
  output logic [INDEX_W:0]                blocks_used
);

  // A token is a promise of one index, not an index. The value is given out
  // in the cycle after the take, in bank order, so that the indices used in
  // a frame are exactly 0 to blocks_used-1 and none is left unused.

  logic [BANKS-1:0]   take_q;
  logic [BANKS-1:0]   want_q;
  logic [INDEX_W-1:0] base;                  // indices handed out
  logic [INDEX_W-1:0] remaining;             // list_limit - base
  logic               exhausted_q;

  // INDEX VALUES
  always_comb begin
    logic [3:0] preceding;
    preceding = '0;
    for (int b = 0; b < BANKS; b++) begin
      index[b] = base + INDEX_W'(preceding);
      preceding   = preceding + 4'(take_q[b]);
    end
  end

  logic [3:0] taken_count;
  logic [3:0] token_count;

  always_comb begin
    taken_count = '0;
    token_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken_count = taken_count + 4'(take_q[b]);
      token_count = token_count + 4'(token[b]);
    end
  end

  // POOL
  // Tokens held plus takes not yet counted never exceed remaining, so the
  // pool below cannot go negative. With 32 or more left, every bank may hold
  // a token; below that only waiting banks get one and idle tokens are
  // recalled, so that no index sits with a bank that does not need it.
  logic       plenty;
  logic [5:0] pool_low;
  logic [3:0] pool;

  assign plenty   = |remaining[INDEX_W-1:5];
  assign pool_low = {1'b0, remaining[4:0]} - 6'(taken_count) - 6'(token_count);
  assign pool     = plenty ? 4'(BANKS) : ((pool_low > 6'(BANKS)) ? 4'(BANKS) : pool_low[3:0]);

  logic [BANKS-1:0] candidate;
  logic [BANKS-1:0] grant;
  logic [BANKS-1:0] recall;

  assign candidate = plenty ? ~token : (~token & want_q);
  assign recall    = plenty ? '0 : (token & ~want_q);

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = candidate[b] & (rank < pool);
      rank     = rank + 4'(candidate[b]);
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      token       <= '0;
      take_q      <= '0;
      want_q      <= '0;
      base        <= '0;
      remaining   <= frame_start ? list_limit : '0;
      exhausted_q <= frame_start ? (list_limit == '0) : 1'b1;
    end else begin
      token       <= grant | (token & ~take & ~recall);
      take_q      <= take & token;
      want_q      <= want;
      base        <= base + INDEX_W'(taken_count);
      remaining   <= remaining - INDEX_W'(taken_count);
      exhausted_q <= (remaining == INDEX_W'(taken_count));
    end
  end

  assign exhausted   = exhausted_q;
  assign blocks_used = {1'b0, base};

endmodule
