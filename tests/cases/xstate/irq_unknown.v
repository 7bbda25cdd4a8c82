module newquay_bin(core_clk, reg_clk, core_rst_n, reg_rst_n, prim_valid, prim_ready, prim_data, m_axi_awaddr,
    m_axi_awvalid, m_axi_awready, m_axi_wdata, m_axi_wvalid, m_axi_wready, m_axi_bresp, m_axi_bvalid, m_axi_bready,
    s_axil_awaddr, s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready, s_axil_bresp,
    s_axil_bvalid, s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid,
    s_axil_rready, irq, scan_en, scan_in, scan_out);
  input core_clk;
  input reg_clk;
  input core_rst_n;
  input reg_rst_n;
  input prim_valid;
  output prim_ready;
  input [255:0] prim_data;
  output [39:0] m_axi_awaddr;
  output m_axi_awvalid;
  input m_axi_awready;
  output [511:0] m_axi_wdata;
  output m_axi_wvalid;
  input m_axi_wready;
  input [1:0] m_axi_bresp;
  input m_axi_bvalid;
  output m_axi_bready;
  input [11:0] s_axil_awaddr;
  input s_axil_awvalid;
  output s_axil_awready;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  input s_axil_wvalid;
  output s_axil_wready;
  output [1:0] s_axil_bresp;
  output s_axil_bvalid;
  input s_axil_bready;
  input [11:0] s_axil_araddr;
  input s_axil_arvalid;
  output s_axil_arready;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  output s_axil_rvalid;
  input s_axil_rready;
  output irq;
  input scan_en;
  input [31:0] scan_in;
  output [31:0] scan_out;
  wire irq_n;

  // The interrupt register toggles without a reset, so it never leaves X.
  DFFHQNx1_ASAP7_75t_L irq_reg (.CLK(reg_clk), .D(irq), .QN(irq_n));
  INVx1_ASAP7_75t_L irq_inv (.A(irq_n), .Y(irq));

  TIELOx1_ASAP7_75t_L prim_ready_tie (.L(prim_ready));
  TIELOx1_ASAP7_75t_L awvalid_tie (.L(m_axi_awvalid));
  TIELOx1_ASAP7_75t_L wvalid_tie (.L(m_axi_wvalid));
  TIEHIx1_ASAP7_75t_L bready_tie (.H(m_axi_bready));
  TIEHIx1_ASAP7_75t_L awready_tie (.H(s_axil_awready));
  TIEHIx1_ASAP7_75t_L wready_tie (.H(s_axil_wready));
  TIEHIx1_ASAP7_75t_L bvalid_tie (.H(s_axil_bvalid));
  TIEHIx1_ASAP7_75t_L arready_tie (.H(s_axil_arready));
  TIEHIx1_ASAP7_75t_L rvalid_tie (.H(s_axil_rvalid));
  assign m_axi_awaddr = 40'b0;
  assign m_axi_wdata = 512'b0;
  assign s_axil_bresp = 2'b0;
  assign s_axil_rdata = 32'b0;
  assign s_axil_rresp = 2'b0;
  assign scan_out = 32'b0;
endmodule
