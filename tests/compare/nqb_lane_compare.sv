// Lane beside the reference lane, every output compared in every cycle.
module nqb_lane_compare;
  import nqb_pkg::*;
  import compare_pkg::*;

  // RUN CONTROL
  longint unsigned cycles = 20000000;
  int unsigned     seed = 1;

  // INPUTS
  logic                            clk = 1'b0;
  logic                            rst = 1'b1;
  logic                            advance;
  logic                            in_valid;
  logic [MT_W-1:0]                 in_mt;
  logic [2:0][COARSE_R_W-1:0]      in_reduced;
  logic [2:0][7:0][COARSE_T_W-1:0] row_terms;
  logic [2:0][7:0][COARSE_T_W-1:0] column_terms;
  logic [PRIM_ID_W-1:0]            prim_id;
  logic                            out_enable;
  logic                            out_from_skid;
  logic                            skid_enable;

  // OUTPUTS
  logic   ref_valid;
  entry_t ref_entry;
  logic   new_valid;
  entry_t new_entry;

  // Scan shift is not a function of the RTL, so the test enable stays low.
  old_nqb_lane u_ref (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_mt         (in_mt),
    .in_reduced    (in_reduced),
    .row_terms     (row_terms),
    .column_terms  (column_terms),
    .prim_id       (prim_id),
    .out_enable    (out_enable),
    .out_from_skid (out_from_skid),
    .skid_enable   (skid_enable),
    .entry_valid   (ref_valid),
    .entry         (ref_entry)
  );

  nqb_lane u_new (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_mt         (in_mt),
    .in_reduced    (in_reduced),
    .row_terms     (row_terms),
    .column_terms  (column_terms),
    .prim_id       (prim_id),
    .out_enable    (out_enable),
    .out_from_skid (out_from_skid),
    .skid_enable   (skid_enable),
    .entry_valid   (new_valid),
    .entry         (new_entry)
  );

  // TERMS
  // Terms as the walker forms them from a 12-bit coefficient, or any 16-bit
  // values; reduced values near the negated row and column terms, at the
  // ends of their range, or any 17-bit value.
  function automatic logic [7:0][COARSE_T_W-1:0] random_terms();
    logic [7:0][COARSE_T_W-1:0] terms;
    longint                     coefficient;
    int                         start;
    if (chance(80)) begin
      coefficient = chance(20) ? (chance(50) ? -64'sd2048 : 64'sd2047) : between(-2048, 2047);
      start = coefficient >= 0 ? 1 : 0;
      for (int i = 0; i < 8; i++) begin
        terms[i] = COARSE_T_W'(coefficient * (i + start));
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        terms[i] = COARSE_T_W'(next_random());
      end
    end
    return terms;
  endfunction

  function automatic logic [COARSE_R_W-1:0] random_reduced(input logic [7:0][COARSE_T_W-1:0] rows,
                                                          input logic [7:0][COARSE_T_W-1:0] columns);
    case (below(6))
      0:       return COARSE_R_W'(next_random());
      1:       return chance(50) ? {1'b0, {(COARSE_R_W-1){1'b1}}} : {1'b1, {(COARSE_R_W-1){1'b0}}};
      2:       return COARSE_R_W'(between(-40000, 40000));
      default: return COARSE_R_W'(-$signed(rows[below(8)]) - $signed(columns[below(8)]) + between(-2, 2));
    endcase
  endfunction

  // COUNTERS
  longint unsigned entries;
  longint unsigned partial_masks;
  longint unsigned resets;

  task automatic check(input longint unsigned cycle);
    if (ref_valid !== new_valid || ref_entry !== new_entry) begin
      $display("MISMATCH nqb_lane cycle %0d", cycle);
      $display("  reference %b %h", ref_valid, ref_entry);
      $display("  new       %b %h", new_valid, new_entry);
      $fatal(1, "compare: nqb_lane differs after %0d cycles", cycle);
    end
  endtask

  pattern_t advance_pattern;
  pattern_t valid_pattern;
  pattern_t out_pattern;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      // inputs for this cycle
      if (rst) begin
        rst = chance(40);
      end else if (below(20000) == 0) begin
        rst = 1'b1;
        resets++;
      end
      advance       = pattern_level(advance_pattern);
      in_valid      = pattern_level(valid_pattern);
      out_enable    = pattern_level(out_pattern);
      out_from_skid = chance(20);
      skid_enable   = chance(20);
      in_mt         = MT_W'(next_random());
      prim_id       = 32'(next_random());
      for (int e = 0; e < 3; e++) begin
        row_terms[e]    = random_terms();
        column_terms[e] = random_terms();
        in_reduced[e]   = random_reduced(row_terms[e], column_terms[e]);
      end
      #1;
      check(cycle);
      if (!rst && ref_valid && out_enable) begin
        entries++;
        partial_masks += ref_entry.mask != '1;
      end
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end
    $display("compare: nqb_lane %0d cycles compared, no mismatch", cycles);
    $display("compare: %0d entries out, %0d with a partial mask, %0d resets", entries, partial_masks, resets);
    $finish;
  end

endmodule
