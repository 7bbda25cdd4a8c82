// Input buffer of the primitive stream, open from frame start to the end-of-frame token.
module nqb_prim_in
  import nqb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,        // one cycle ahead of rst
  input  logic                  test_enable,
  input  logic                  prim_valid,
  output logic                  prim_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]          prim_data,       // bits 255:177 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  frame_start,
  output logic                  out_valid,
  output logic [PRIM_EOF_BIT:0] out_data,
  input  logic                  out_ready
);

  // Output register and skid register; the ready is registered, and after a
  // transfer in every cycle the skid register stays empty.
  logic                  main_valid;
  logic                  skid_valid;
  logic [PRIM_EOF_BIT:0] skid_data;
  logic                  open;
  logic                  push;
  logic                  pop;
  logic                  main_free;
  logic                  main_clk;
  logic                  skid_clk;

  assign push      = prim_valid & prim_ready;
  assign pop       = out_valid & out_ready;
  assign main_free = ~main_valid | pop;
  assign out_valid = open & main_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | push;
    end
  end

  // The ready falls a cycle before the buffer is reset, so that no
  // primitive is taken in a cycle whose edge resets the buffer.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= main_free | ~(skid_valid | push);
    end
  end

  // FRAME GATE
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (frame_start) begin
      open <= 1'b1;
    end else if (pop & out_data[PRIM_EOF_BIT]) begin
      open <= 1'b0;
    end
  end

  // DATA
  nqb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free & (skid_valid | push)),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  nqb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~main_free & push),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : prim_data[PRIM_EOF_BIT:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= prim_data[PRIM_EOF_BIT:0];
  end

endmodule
