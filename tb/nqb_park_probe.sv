// Counts each merge bank's out-register matches and parks for the park test.
module nqb_park_probe (
  input logic clk,
  input logic rst,
  input logic out_match,                     // stage 1 moves on a partial line in the out register
  input logic park
);
  int    out_hits = 0;
  int    parks = 0;
  string test_name = "workload";

  initial
    void'($value$plusargs("test=%s", test_name));

  always @(posedge clk)
    if (!rst) begin
      if (out_match)
        out_hits++;
      if (park)
        parks++;
    end

  final begin
    $display("park probe %m: %0d out-register matches, %0d parks", out_hits, parks);
    if (test_name == "park" && (out_hits == 0 || parks == 0))
      $error("park probe %m: the park test never parked a line read from the out register");
  end

endmodule

// The probe reaches inside the design, so it is bound only in a simulator run
// of its own and stays out of the bench's file list, which also runs on
// netlists.
bind nqb_merge_bank nqb_park_probe u_park_probe (
  .clk       (clk),
  .rst       (rst),
  .out_match (s1_move & o_valid & o_writeback & (o_line == s1_line) & (plan.source == SRC_OUT)),
  .park      (park)
);
