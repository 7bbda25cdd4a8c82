// Synchronous reset entry: one input register and two pipeline flops.
module nqb_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst,                     // one cycle ahead of rst
  output logic rst
);

  logic port_reset;                          // input register
  logic [1:0] pipeline;

  always_ff @(posedge clk) begin
    port_reset <= ~rst_n;
    pipeline   <= {pipeline[0], port_reset};
  end

  // The ready and valid flops at the ports take the middle stage, so that
  // they are already low in the first cycle in which rst is high.
  assign port_rst = pipeline[0];
  assign rst      = pipeline[1];

endmodule
