// Clock gate around the kit's integrated clock-gating cell.
module nqb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Held open during reset so that gated registers see their reset.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
