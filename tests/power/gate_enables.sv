// Counts the cycles in which one clock gate is enabled, for the power notes.
module nqb_gate_enables (
  input logic clk,
  input logic enable
);
  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      enabled++;
  end

  final
    $display("GATE %m %0d %0d", enabled, cycles);

endmodule

// The probe reaches inside the design, so it is bound only in a run of its
// own and stays out of the testbench's file list.
bind nqb_clock_gate nqb_gate_enables u_enables (
  .clk    (clk),
  .enable (enable)
);
