// Crossbar from the lanes to the merge banks, with a two-entry buffer per bank.
module nqb_xbar
  import nqb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,
  // lane group
  input  logic                            grp_valid,
  output logic                            grp_ready,
  input  logic                            grp_eof,
  input  logic [LANES-1:0]                grp_entry_valid,
  input  entry_t [LANES-1:0]              grp_entry,
  // banks
  output logic [BANKS-1:0]                bank_valid,
  input  logic [BANKS-1:0]                bank_ready,
  output logic [BANKS-1:0]                bank_eof,
  output logic [BANKS-1:0][5:0]           bank_line,
  output logic [BANKS-1:0][ENTRY_W-1:0]   bank_entry     // {mask, prim_id}
);

  localparam int ITEM_W = 1 + 6 + ENTRY_W;   // {eof, line, entry}

  // The group is taken only when every bank has its spare slot free, so the
  // ready seen by the lanes comes from flops alone.
  logic [BANKS-1:0] spare_valid;
  logic             group_fire;

  assign grp_ready  = ~rst & ~|spare_valid;
  assign group_fire = grp_valid & grp_ready;

  // LANE SELECT
  logic [BANKS-1:0][LANES-1:0] hit;
  logic [BANKS-1:0][ITEM_W-1:0] routed;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      routed[b] = '0;
      routed[b][ITEM_W-1] = grp_eof;
      for (int l = 0; l < LANES; l++) begin
        hit[b][l] = grp_entry_valid[l] & ~grp_eof & (bank_of(grp_entry[l].mt) == 3'(b));
        if (hit[b][l]) begin
          routed[b][ITEM_W-2:0] = routed[b][ITEM_W-2:0] | {line_of(grp_entry[l].mt), grp_entry[l].mask, grp_entry[l].prim_id};
        end
      end
    end
  end

  // BANK BUFFERS
  // The head register drives the bank directly; the spare catches a push
  // in a cycle in which the bank does not take the head. The bank's ready
  // is late in the cycle, so it reaches the head register only through its
  // clock gate.
  logic [BANKS-1:0]             head_valid;
  logic [BANKS-1:0][ITEM_W-1:0] head_item;
  logic [BANKS-1:0][ITEM_W-1:0] spare_item;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic push;
    logic pop;
    logic head_load;
    logic head_clk;
    logic spare_load;
    logic spare_clk;

    assign push = group_fire & (grp_eof | (|hit[b]));
    assign pop  = head_valid[b] & bank_ready[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[b]  <= 1'b0;
        spare_valid[b] <= 1'b0;
      end else begin
        head_valid[b]  <= spare_valid[b] | push | (head_valid[b] & ~pop);
        spare_valid[b] <= ~pop & (spare_valid[b] | (push & head_valid[b]));
      end
    end

    assign head_load = (pop & spare_valid[b]) | (push & (pop | ~head_valid[b]));

    nqb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    logic [ITEM_W-1:0] item;

    always_ff @(posedge head_clk) begin
      item <= spare_valid[b] ? spare_item[b] : routed[b];
    end

    assign head_item[b] = item;

    // The spare loads whenever it is free and the lanes offer this bank an
    // item, which does not wait for the group's ready.
    assign spare_load = grp_valid & ~spare_valid[b] & (grp_eof | (|hit[b]));

    nqb_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (spare_clk)
    );

    logic [ITEM_W-1:0] spare;

    always_ff @(posedge spare_clk) begin
      spare <= routed[b];
    end

    assign spare_item[b] = spare;

    assign bank_valid[b] = head_valid[b];
    assign bank_eof[b]   = head_item[b][ITEM_W-1];
    assign bank_line[b]  = head_item[b][ITEM_W-2 -: 6];
    assign bank_entry[b] = head_item[b][ENTRY_W-1:0];
  end

endmodule
