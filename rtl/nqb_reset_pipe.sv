// Synchronous reset entry: one input register and two pipeline flops.
module nqb_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic port_reset;                          // input register
  logic [1:0] pipeline;

  always_ff @(posedge clk) begin
    port_reset <= ~rst_n;
    pipeline   <= {pipeline[0], port_reset};
  end

  assign rst = pipeline[1];

endmodule
