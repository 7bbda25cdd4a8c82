// Second-level tile test of one macro-tile a cycle.
module nqb_lane
  import nqb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_enable,
  input  logic                                   advance,        // group pipeline moves
  input  logic                                   in_valid,
  input  logic [MT_W-1:0]                        in_mt,
  input  logic [2:0][COARSE_R_W-1:0]             in_reduced,     // R >>> 4 by edge
  input  logic [2:0][7:0][COARSE_T_W-1:0]        row_terms,      // Y/16, with the input
  input  logic [2:0][7:0][COARSE_T_W-1:0]        column_terms,   // X/16, one stage later
  input  logic [PRIM_ID_W-1:0]                   prim_id,        // one stage later
  input  logic                                   out_enable,
  input  logic                                   out_from_skid,
  input  logic                                   skid_enable,
  output logic                                   entry_valid,
  output entry_t                                 entry
);

  localparam int ROW_W = COARSE_R_W;

  // ROW SUMS
  // R + Y takes 18 bits, but a column term lies in [-2**15, 2**15), so every
  // row sum at or above 2**15 passes and every one below -2**15 fails. A sum
  // that needs bit 17 keeps its sign in bit 16 and gets the opposite of its
  // sign in bit 15, which leaves it beyond 2**15 on the same side, so the
  // register holds 17 bits with the same outcome for every tile.
  logic [2:0][7:0][ROW_W:0]   full_sum;
  logic [2:0][7:0][ROW_W-1:0] row_sum;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      for (int j = 0; j < 8; j++) begin
        full_sum[e][j] = (ROW_W+1)'($signed(in_reduced[e]) + $signed(row_terms[e][j]));
        row_sum[e][j]  = {full_sum[e][j][ROW_W],
                          (full_sum[e][j][ROW_W-2] & full_sum[e][j][ROW_W-1])
                          | (full_sum[e][j][ROW_W-2] & ~full_sum[e][j][ROW_W])
                          | (full_sum[e][j][ROW_W-1] & ~full_sum[e][j][ROW_W]),
                          full_sum[e][j][ROW_W-3:0]};
      end
    end
  end

  logic                       sum_valid;
  logic [MT_W-1:0]            sum_mt;
  logic [2:0][7:0][ROW_W-1:0] sum_row;
  logic                       sum_clk;

  nqb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_mt  <= in_mt;
    sum_row <= row_sum;
  end

  // TILE COMPARES
  logic [2:0][MASK_W-1:0] edge_mask;
  logic [MASK_W-1:0]      mask;
  logic                   result_valid;
  logic [ROW_W:0]         tile_sum;

  always_comb begin
    tile_sum = '0;
    for (int e = 0; e < 3; e++) begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          tile_sum            = (ROW_W+1)'($signed(sum_row[e][j]) + $signed(column_terms[e][i]));
          edge_mask[e][8*j+i] = ~tile_sum[ROW_W];
        end
      end
    end
  end

  assign mask         = edge_mask[0] & edge_mask[1] & edge_mask[2];
  assign result_valid = sum_valid & (|mask);

  // OUTPUT AND SKID REGISTERS
  entry_t result;
  entry_t skid;
  logic   skid_valid;
  logic   out_clk;
  logic   skid_clk;

  assign result.mt      = sum_mt;
  assign result.prim_id = prim_id;
  assign result.mask    = mask;

  nqb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable & (out_from_skid ? skid_valid : advance & sum_valid)),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  nqb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable & sum_valid),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (out_enable) begin
        entry_valid <= out_from_skid ? skid_valid : advance & result_valid;
      end
      if (skid_enable) begin
        skid_valid <= result_valid;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    entry <= out_from_skid ? skid : result;
  end

  always_ff @(posedge skid_clk) begin
    skid <= result;
  end

endmodule
