// Input buffer of the primitive stream, open from frame start to the end-of-frame token.
module nqb_prim_in
  import nqb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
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

  // Two entries with a registered ready: after a transfer in every cycle one
  // entry is held, so the stream still runs at one primitive a cycle.
  logic [PRIM_EOF_BIT:0]      slot_data [2];
  logic [1:0]                 count;
  logic                       write_index;
  logic                       read_index;
  logic                       open;
  logic                       push;
  logic                       pop;
  logic [1:0]                 count_next;

  assign push       = prim_valid & prim_ready;
  assign pop        = out_valid & out_ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign out_valid  = open & (count != 2'd0);
  assign out_data   = slot_data[read_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      count       <= 2'd0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
      prim_ready  <= 1'b0;
    end else begin
      count      <= count_next;
      prim_ready <= count_next < 2'd2;
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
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

  // SLOTS
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic                  slot_clk;
    logic [PRIM_EOF_BIT:0] data;

    nqb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == 1'(k))),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= prim_data[PRIM_EOF_BIT:0];
    end

    assign slot_data[k] = data;
  end

endmodule
