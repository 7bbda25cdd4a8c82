// Crossbar from the lanes to the merge banks, with a head register per bank and one spare group.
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

  // SPARE GROUP
  // A bank whose head is busy when the group is taken gets its item from
  // the spare group later. No group is taken while a bank still waits for
  // one, so a single copy of the group serves every bank.
  logic               spare_eof;
  logic [LANES-1:0]   spare_entry_valid;
  entry_t [LANES-1:0] spare_entry;
  logic               spare_clk;

  always_ff @(posedge clk) begin
    if (group_fire) begin
      spare_eof         <= grp_eof;
      spare_entry_valid <= grp_entry_valid;
    end
  end

  nqb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (group_fire),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_entry <= grp_entry;
  end

  // LANE SELECT
  // The head registers load from the spare group while any bank waits for
  // it, and from the lanes otherwise. The pushes follow the lanes alone.
  logic               from_spare;
  logic               source_eof;
  logic [LANES-1:0]   source_entry_valid;
  entry_t [LANES-1:0] source_entry;
  logic [BANKS-1:0][LANES-1:0] hit;
  logic [BANKS-1:0][ITEM_W-1:0] routed;

  assign from_spare         = |spare_valid;
  assign source_eof         = from_spare ? spare_eof : grp_eof;
  assign source_entry_valid = from_spare ? spare_entry_valid : grp_entry_valid;
  assign source_entry       = from_spare ? spare_entry : grp_entry;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      routed[b] = '0;
      routed[b][ITEM_W-1] = source_eof;
      for (int l = 0; l < LANES; l++) begin
        hit[b][l] = grp_entry_valid[l] & ~grp_eof & (bank_of(grp_entry[l].mt) == 3'(b));
        if (source_entry_valid[l] && !source_eof && bank_of(source_entry[l].mt) == 3'(b)) begin
          routed[b][ITEM_W-2:0] = routed[b][ITEM_W-2:0]
                                | {line_of(source_entry[l].mt), source_entry[l].mask, source_entry[l].prim_id};
        end
      end
    end
  end

  // BANK BUFFERS
  // The head register drives the bank directly; the spare group holds a
  // push in a cycle in which the bank does not take the head. The bank's
  // ready is late in the cycle, so it reaches the head register only
  // through its clock gate.
  logic [BANKS-1:0]             head_valid;
  logic [BANKS-1:0][ITEM_W-1:0] head_item;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic push;
    logic pop;
    logic head_load;
    logic head_clk;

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
      item <= routed[b];
    end

    assign head_item[b] = item;

    assign bank_valid[b] = head_valid[b];
    assign bank_eof[b]   = head_item[b][ITEM_W-1];
    assign bank_line[b]  = head_item[b][ITEM_W-2 -: 6];
    assign bank_entry[b] = head_item[b][ENTRY_W-1:0];
  end

endmodule
