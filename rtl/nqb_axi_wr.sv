// AXI4 write master for list and head blocks, one beat per write.
module nqb_axi_wr
  import nqb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,            // one cycle ahead of rst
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

  // OUTPUT SLICES
  // AWREADY and WREADY reach only the enables of the two slices, the
  // outstanding count and the staging pointers behind blk_take. AW and W
  // are loaded together.
  logic              aw_valid_q;
  logic [ADDR_W-7:0] aw_addr_q;
  logic              w_valid_q;
  logic [BLOCK_W-1:0] w_data_q;
  logic [5:0]        outstanding;
  logic              load;

  assign load = blk_valid
              & (~aw_valid_q | m_axi_awready)
              & (~w_valid_q | m_axi_wready)
              & (outstanding != 6'(MAX_OUTSTANDING));

  // The valid and ready flops at the port also take port_rst, so that none
  // is high in the first cycle of the reset.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
    end else begin
      aw_valid_q <= load | (aw_valid_q & ~m_axi_awready);
      w_valid_q  <= load | (w_valid_q & ~m_axi_wready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      aw_addr_q <= blk_addr;
      w_data_q  <= blk_data;
    end
  end

  assign blk_take      = load;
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
  // Responses come back in issue order, so the oldest address names the
  // write that a response answers. An address is recorded from the AW
  // slice in the cycle after its load, which is before its response can
  // be registered.
  logic [MAX_OUTSTANDING-1:0][ADDR_W-7:0] pending_addr;
  logic [4:0]                             pending_write;
  logic [4:0]                             pending_read;
  logic                                   loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding   <= '0;
      pending_write <= '0;
      pending_read  <= '0;
      loaded        <= 1'b0;
    end else begin
      outstanding   <= outstanding + 6'(load) - 6'(retire);
      pending_write <= pending_write + 5'(loaded);
      pending_read  <= pending_read + 5'(retire);
      loaded        <= load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MAX_OUTSTANDING; i++) begin
      if (loaded && pending_write == 5'(i)) begin
        pending_addr[i] <= aw_addr_q;
      end
    end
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
