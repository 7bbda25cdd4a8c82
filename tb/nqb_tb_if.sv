// Ports of the binner as seen by the testbench's bus models.
interface nqb_tb_if (
  input logic core_clk,
  input logic reg_clk
);
  logic         core_rst_n;
  logic         reg_rst_n;
  longint       core_cycle = 0;
  longint       reg_cycle = 0;

  // PRIMITIVE STREAM
  logic         prim_valid;
  logic         prim_ready;
  logic [255:0] prim_data;

  // AXI4 WRITE
  logic [39:0]  m_axi_awaddr;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  // AXI4-LITE
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

endinterface
