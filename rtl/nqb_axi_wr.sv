// AXI4 write master for list and head blocks, one beat per write.
module nqb_axi_wr
  import nqb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,               // reset port, not registered
  input  logic                  rst,
  input  logic                  port_rst,            // one cycle ahead of rst
  input  logic                  test_enable,
  input  logic                  frame_start,
  // blocks from the queue
  input  logic                  blk_valid,
  input  logic [BLOCK_W-1:0]    blk_data,
  input  logic [ADDR_W-7:0]     blk_addr,            // address bits 39:6
  output logic                  blk_take,
  // AXI4 write channels
  output logic [ADDR_W-1:0]     m_axi_awaddr,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [BLOCK_W-1:0]    m_axi_wdata,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  // status
  output logic                  idle,
  output logic                  error,
  output logic [ADDR_W-1:0]     error_addr,
  output logic [1:0]            error_resp
);

  localparam int MAX_OUTSTANDING = 32;

  // BLOCK TAKE
  // A block is taken on flops alone, so that the ready inputs never reach
  // the queue. Writes are counted from the take, which keeps the count of
  // writes issued on AW and not yet answered at or below the limit.
  logic [5:0] outstanding;
  logic       aw_full;
  logic       w_full;
  logic       take;

  assign take     = blk_valid & ~aw_full & ~w_full & (outstanding != 6'(MAX_OUTSTANDING));
  assign blk_take = take;

  // OUTPUT SLICES
  // Each channel holds up to two blocks, the output register and a skid
  // register for a block taken while the output register is stalled. Its
  // ready input drives only the clock-gate enables of the two registers,
  // the valid flop and one handshake flop. The count of blocks held takes
  // each handshake a cycle late, so a block whose handshake was in the last
  // cycle is still counted in aw_held and w_held.
  logic               aw_valid_q;
  logic [ADDR_W-7:0]  aw_addr_q;
  logic [ADDR_W-7:0]  aw_skid;
  logic               aw_fire_q;               // handshake in the last cycle
  logic [1:0]         aw_held;                 // blocks held, with aw_fire_q's
  logic               aw_enable;
  logic               aw_load;
  logic               aw_skid_load;
  logic               aw_clk;
  logic               aw_skid_clk;
  logic               w_valid_q;
  logic [BLOCK_W-1:0] w_data_q;
  logic [BLOCK_W-1:0] w_skid;
  logic               w_fire_q;
  logic [1:0]         w_held;
  logic               w_enable;
  logic               w_load;
  logic               w_skid_load;
  logic               w_clk;
  logic               w_skid_clk;

  assign aw_full      = (aw_held == 2'd2) & ~aw_fire_q;
  assign aw_enable    = ~aw_valid_q | m_axi_awready;
  assign aw_load      = aw_enable & (aw_full | take);
  assign aw_skid_load = take & aw_valid_q & ~m_axi_awready;

  assign w_full       = (w_held == 2'd2) & ~w_fire_q;
  assign w_enable     = ~w_valid_q | m_axi_wready;
  assign w_load       = w_enable & (w_full | take);
  assign w_skid_load  = take & w_valid_q & ~m_axi_wready;

  // The valid and ready flops at the port also take port_rst, so that none
  // is high in the first cycle of the reset. AXI asks a master to drive its
  // valids low during reset, so the two valid flops also take the reset
  // port itself, unregistered, and fall at the first edge that samples it
  // low.
  always_ff @(posedge clk) begin
    if (!rst_n || port_rst || rst) begin
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
    end else begin
      if (aw_enable) begin
        aw_valid_q <= aw_full | take;
      end
      if (w_enable) begin
        w_valid_q <= w_full | take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_fire_q <= 1'b0;
      aw_held   <= '0;
      w_fire_q  <= 1'b0;
      w_held    <= '0;
    end else begin
      aw_fire_q <= aw_valid_q & m_axi_awready;
      aw_held   <= aw_held - 2'(aw_fire_q) + 2'(take);
      w_fire_q  <= w_valid_q & m_axi_wready;
      w_held    <= w_held - 2'(w_fire_q) + 2'(take);
    end
  end

  // SLICE REGISTERS
  nqb_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (aw_clk)
  );

  nqb_clock_gate u_aw_skid_gate (
    .clk         (clk),
    .enable      (aw_skid_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (aw_skid_clk)
  );

  nqb_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  nqb_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr_q <= aw_full ? aw_skid : blk_addr;
  end

  always_ff @(posedge aw_skid_clk) begin
    aw_skid <= blk_addr;
  end

  always_ff @(posedge w_clk) begin
    w_data_q <= w_full ? w_skid : blk_data;
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid <= blk_data;
  end

  assign m_axi_awvalid = aw_valid_q;
  assign m_axi_awaddr  = {aw_addr_q, 6'd0};
  assign m_axi_wvalid  = w_valid_q;
  assign m_axi_wdata   = w_data_q;

  // WRITE RESPONSE
  logic       b_ready_q;
  logic       b_fire_q;
  logic [1:0] b_resp_q;
  logic       retire;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      b_ready_q <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
    end
    if (rst) begin
      b_fire_q <= 1'b0;
    end else begin
      b_fire_q <= m_axi_bvalid & b_ready_q;
    end
    b_resp_q <= m_axi_bresp;
  end

  assign m_axi_bready = b_ready_q;
  assign retire       = b_fire_q & (outstanding != '0);

  // OUTSTANDING ADDRESSES
  // Responses come back in issue order, which is the order of the takes,
  // so the oldest address names the write that a response answers.
  logic [MAX_OUTSTANDING-1:0][ADDR_W-7:0] pending_addr;
  logic [4:0]                             pending_write;
  logic [4:0]                             pending_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding   <= '0;
      pending_write <= '0;
      pending_read  <= '0;
    end else begin
      outstanding   <= outstanding + 6'(take) - 6'(retire);
      pending_write <= pending_write + 5'(take);
      pending_read  <= pending_read + 5'(retire);
    end
  end

  // Each group of four addresses has a clock gate that opens when one of
  // them is written. Writes go round the entries in order, so a group takes
  // at most four of every 32.
  localparam int PENDING_GROUP  = 4;
  localparam int PENDING_GROUPS = MAX_OUTSTANDING / PENDING_GROUP;

  for (genvar g = 0; g < PENDING_GROUPS; g++) begin : g_pending_group
    logic                                 group_write;
    logic                                 group_clk;
    logic [PENDING_GROUP-1:0][ADDR_W-7:0] entry;

    assign group_write = take & (pending_write[4:2] == 3'(g));

    nqb_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < PENDING_GROUP; i++) begin
        if (take && pending_write == 5'(PENDING_GROUP * g + i)) begin
          entry[i] <= blk_addr;
        end
      end
    end

    assign pending_addr[PENDING_GROUP * g +: PENDING_GROUP] = entry;
  end

  // ERROR CAPTURE
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      error      <= 1'b0;
      error_addr <= '0;
      error_resp <= '0;
    end else if (retire && b_resp_q != 2'b00 && !error) begin
      error      <= 1'b1;
      error_addr <= {pending_addr[pending_read], 6'd0};
      error_resp <= b_resp_q;
    end
  end

  assign idle = (outstanding == '0);

endmodule
