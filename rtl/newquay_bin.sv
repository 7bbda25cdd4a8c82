// Two-level macro-tile binner: primitive stream in, tile lists out over AXI4.
module newquay_bin
  import nqb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                       core_clk,
  input  logic                       reg_clk,
  input  logic                       core_rst_n,
  input  logic                       reg_rst_n,

  // PRIMITIVE STREAM
  input  logic                       prim_valid,
  output logic                       prim_ready,
  input  logic [255:0]               prim_data,

  // AXI4 WRITE MASTER
  output logic [ADDR_W-1:0]          m_axi_awaddr,
  output logic                       m_axi_awvalid,
  input  logic                       m_axi_awready,
  output logic [BLOCK_W-1:0]         m_axi_wdata,
  output logic                       m_axi_wvalid,
  input  logic                       m_axi_wready,
  input  logic [1:0]                 m_axi_bresp,
  input  logic                       m_axi_bvalid,
  output logic                       m_axi_bready,

  // AXI4-LITE SLAVE
  input  logic [11:0]                s_axil_awaddr,
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [31:0]                s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 s_axil_wstrb,   // every write is a whole word
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  output logic [1:0]                 s_axil_bresp,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  input  logic [11:0]                s_axil_araddr,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,
  output logic                       irq,

  // SCAN
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,        // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // RESETS
  logic core_rst;
  logic core_port_rst;                       // for the ready and valid flops at the ports
  logic reg_rst;
  logic reg_port_rst;

  nqb_reset_pipe u_core_rst (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .port_rst (core_port_rst),
    .rst      (core_rst)
  );

  nqb_reset_pipe u_reg_rst (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .port_rst (reg_port_rst),
    .rst      (reg_rst)
  );

  // FRAME CONTROL SIGNALS
  command_t                 cmd;
  core_status_t             status;
  logic                     frame_start;
  logic [5:0]               frame_mtw;
  logic [4:0]               frame_mth;
  logic [ADDR_W-7:0]        list_base;
  logic [ADDR_W-7:0]        head_base;
  logic [INDEX_W-1:0]       list_limit;
  logic                     prim_discard;

  // FRONT END
  logic                     input_valid;
  logic [PRIM_EOF_BIT:0]    input_data;
  logic                     prim_take;
  logic                     setup_valid;
  walk_prim_t               setup_prim;
  walk_window_t [2:0]       setup_window;

  nqb_prim_in u_prim_in (
    .clk         (core_clk),
    .rst         (core_rst),
    .port_rst    (core_port_rst),
    .test_enable (scan_en),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .frame_start (frame_start),
    .out_valid   (input_valid),
    .out_data    (input_data),
    .out_ready   (prim_take)
  );

  nqb_edge_setup u_setup (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .frame_mtw    (frame_mtw),
    .frame_mth    (frame_mth),
    .in_valid     (input_valid),
    .in_data      (input_data),
    .advance      (prim_take),
    .prim_discard (prim_discard),
    .out_valid    (setup_valid),
    .out_prim     (setup_prim),
    .out_window   (setup_window)
  );

  // WALKER AND LANES
  logic                                  lane_advance;
  logic [LANES-1:0]                      lane_valid;
  logic [LANES-1:0][MT_W-1:0]            lane_mt;
  logic [LANES-1:0][2:0][COARSE_R_W-1:0] lane_reduced;
  logic [2:0][7:0][COARSE_T_W-1:0]       row_terms;
  logic [2:0][7:0][COARSE_T_W-1:0]       column_terms;
  logic [PRIM_ID_W-1:0]                  lane_prim_id;
  logic                                  lane_out_enable;
  logic                                  lane_out_from_skid;
  logic                                  lane_skid_enable;
  logic                                  grp_valid;
  logic                                  grp_ready;
  logic                                  grp_eof;
  logic [LANES-1:0]                      grp_entry_valid;
  entry_t [LANES-1:0]                    grp_entry;

  nqb_mt_walk u_walk (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_enable        (scan_en),
    .setup_valid        (setup_valid),
    .setup_prim         (setup_prim),
    .setup_window       (setup_window),
    .prim_take          (prim_take),
    .lane_advance       (lane_advance),
    .lane_valid         (lane_valid),
    .lane_mt            (lane_mt),
    .lane_reduced       (lane_reduced),
    .row_terms          (row_terms),
    .column_terms       (column_terms),
    .lane_prim_id       (lane_prim_id),
    .lane_out_enable    (lane_out_enable),
    .lane_out_from_skid (lane_out_from_skid),
    .lane_skid_enable   (lane_skid_enable),
    .grp_valid          (grp_valid),
    .grp_ready          (grp_ready),
    .grp_eof            (grp_eof)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane_gen
    nqb_lane u_lane (
      .clk           (core_clk),
      .rst           (core_rst),
      .test_enable   (scan_en),
      .advance       (lane_advance),
      .in_valid      (lane_valid[lane]),
      .in_mt         (lane_mt[lane]),
      .in_reduced    (lane_reduced[lane]),
      .row_terms     (row_terms),
      .column_terms  (column_terms),
      .prim_id       (lane_prim_id),
      .out_enable    (lane_out_enable),
      .out_from_skid (lane_out_from_skid),
      .skid_enable   (lane_skid_enable),
      .entry_valid   (grp_entry_valid[lane]),
      .entry         (grp_entry[lane])
    );
  end

  // CROSSBAR
  logic [BANKS-1:0]                 bank_valid;
  logic [BANKS-1:0]                 bank_ready;
  logic [BANKS-1:0]                 bank_eof;
  logic [BANKS-1:0][5:0]            bank_line;
  logic [BANKS-1:0][ENTRY_W-1:0]    bank_entry;

  nqb_xbar u_xbar (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_eof         (grp_eof),
    .grp_entry_valid (grp_entry_valid),
    .grp_entry       (grp_entry),
    .bank_valid      (bank_valid),
    .bank_ready      (bank_ready),
    .bank_eof        (bank_eof),
    .bank_line       (bank_line),
    .bank_entry      (bank_entry)
  );

  // MERGE BANKS
  logic [BANKS-1:0][1:0]                alloc_token;
  logic [BANKS-1:0][1:0]                alloc_take;
  logic [BANKS-1:0]                     alloc_want;
  logic                                 alloc_exhausted;
  logic [BANKS-1:0][1:0][INDEX_W-1:0]   alloc_index;
  logic [INDEX_W:0]                     blocks_used;
  logic [BANKS-1:0]                     flush_valid;
  logic [BANKS-1:0]                     flush_ready;
  logic [BANKS-1:0][BLOCK_W-1:0]        flush_block;
  logic [BANKS-1:0][INDEX_W-1:0]        flush_index;
  logic [BANKS-1:0]                     bank_done;
  logic [BANKS-1:0]                     head_read;
  logic [BANKS-1:0]                     bank_overflow;
  logic [5:0]                           head_line;
  logic [BANKS-1:0][31:0]               head_word;
  logic [BANKS-1:0][1:0]                bank_drop;

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank_gen
    nqb_merge_bank u_bank (
      .clk             (core_clk),
      .rst             (core_rst),
      .test_enable     (scan_en),
      .frame_start     (frame_start),
      .in_valid        (bank_valid[bank]),
      .in_eof          (bank_eof[bank]),
      .in_line         (bank_line[bank]),
      .in_entry        (bank_entry[bank]),
      .in_ready        (bank_ready[bank]),
      .alloc_token     (alloc_token[bank]),
      .alloc_exhausted (alloc_exhausted),
      .alloc_index     (alloc_index[bank]),
      .alloc_take      (alloc_take[bank]),
      .alloc_want      (alloc_want[bank]),
      .flush_valid     (flush_valid[bank]),
      .flush_block     (flush_block[bank]),
      .flush_index     (flush_index[bank]),
      .flush_ready     (flush_ready[bank]),
      .done            (bank_done[bank]),
      .head_read       (head_read[bank]),
      .head_line       (head_line),
      .head_word       (head_word[bank]),
      .drop            (bank_drop[bank]),
      .overflow        (bank_overflow[bank])
    );
  end

  // BLOCK ALLOCATION
  nqb_block_alloc u_alloc (
    .clk         (core_clk),
    .rst         (core_rst),
    .frame_start (frame_start),
    .list_limit  (list_limit),
    .take        (alloc_take),
    .want        (alloc_want),
    .token       (alloc_token),
    .exhausted   (alloc_exhausted),
    .index       (alloc_index),
    .blocks_used (blocks_used)
  );

  // BLOCK QUEUE AND WRITE MASTER
  logic                     head_valid;
  logic                     head_ready;
  logic [BLOCK_W-1:0]       head_block;
  logic [4:0]               head_number;
  logic                     blk_valid;
  logic                     blk_take;
  logic [BLOCK_W-1:0]       blk_data;
  logic [ADDR_W-7:0]        blk_addr;
  logic                     queue_idle;
  logic                     axi_idle;
  logic                     axi_error;
  logic [ADDR_W-1:0]        axi_error_addr;
  logic [1:0]               axi_error_resp;

  nqb_block_queue u_queue (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .list_base   (list_base),
    .head_base   (head_base),
    .flush_valid (flush_valid),
    .flush_block (flush_block),
    .flush_index (flush_index),
    .flush_ready (flush_ready),
    .head_valid  (head_valid),
    .head_block  (head_block),
    .head_number (head_number),
    .head_ready  (head_ready),
    .blk_valid   (blk_valid),
    .blk_data    (blk_data),
    .blk_addr    (blk_addr),
    .blk_take    (blk_take),
    .idle        (queue_idle)
  );

  nqb_axi_wr u_axi (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rst           (core_rst),
    .port_rst      (core_port_rst),
    .test_enable   (scan_en),
    .frame_start   (frame_start),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_addr      (blk_addr),
    .blk_take      (blk_take),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .idle          (axi_idle),
    .error         (axi_error),
    .error_addr    (axi_error_addr),
    .error_resp    (axi_error_resp)
  );

  // FRAME CONTROL
  nqb_frame_ctrl u_frame (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .cmd            (cmd),
    .status         (status),
    .frame_start    (frame_start),
    .frame_mtw      (frame_mtw),
    .frame_mth      (frame_mth),
    .list_base      (list_base),
    .list_limit     (list_limit),
    .head_base      (head_base),
    .prim_discard   (prim_discard),
    .bank_drop      (bank_drop),
    .bank_overflow  (bank_overflow),
    .blocks_used    (blocks_used),
    .axi_error      (axi_error),
    .axi_error_addr (axi_error_addr),
    .axi_error_resp (axi_error_resp),
    .bank_done      (bank_done),
    .queue_idle     (queue_idle),
    .axi_idle       (axi_idle),
    .head_read      (head_read),
    .head_line      (head_line),
    .head_word      (head_word),
    .head_valid     (head_valid),
    .head_block     (head_block),
    .head_number    (head_number),
    .head_ready     (head_ready)
  );

  // REGISTERS
  nqb_reg_axil u_regs (
    .clk            (reg_clk),
    .rst_n          (reg_rst_n),
    .rst            (reg_rst),
    .port_rst       (reg_port_rst),
    .test_enable    (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .cmd            (cmd),
    .status         (status)
  );

  // SCAN
  // The chains are stitched after placement, which replaces these ties.
  assign scan_out = '0;

endmodule
