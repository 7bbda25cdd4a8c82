// AXI4-Lite register file, frame command and interrupt on the register clock.
module nqb_reg_axil
  import nqb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,              // reset port, not registered
  input  logic         rst,
  input  logic         port_rst,           // one cycle ahead of rst
  input  logic         test_enable,

  // AXI4-LITE SLAVE
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // CORE HANDSHAKE
  output command_t     cmd,
  input  core_status_t status
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // REGISTER MAP
  localparam logic [3:0] REG_ID              = 4'h0;
  localparam logic [3:0] REG_CTRL            = 4'h1;
  localparam logic [3:0] REG_STATUS          = 4'h2;
  localparam logic [3:0] REG_IRQ_STATUS      = 4'h3;
  localparam logic [3:0] REG_IRQ_ENABLE      = 4'h4;
  localparam logic [3:0] REG_LIST_BASE_LO    = 4'h5;
  localparam logic [3:0] REG_LIST_BASE_HI    = 4'h6;
  localparam logic [3:0] REG_LIST_LIMIT      = 4'h7;
  localparam logic [3:0] REG_HEAD_BASE_LO    = 4'h8;
  localparam logic [3:0] REG_HEAD_BASE_HI    = 4'h9;
  localparam logic [3:0] REG_SCREEN          = 4'hA;
  localparam logic [3:0] REG_BLOCKS_USED     = 4'hB;
  localparam logic [3:0] REG_ENTRIES_DROPPED = 4'hC;
  localparam logic [3:0] REG_PRIMS_DISCARDED = 4'hD;
  localparam logic [3:0] REG_ERROR_ADDR_LO   = 4'hE;
  localparam logic [3:0] REG_ERROR_ADDR_HI   = 4'hF;

  localparam logic [31:0] ID_VALUE = {16'h4E51, 8'h02, 8'(LANES)};

  // IRQ_STATUS BITS
  localparam int IRQ_DONE     = 0;
  localparam int IRQ_OVERFLOW = 1;
  localparam int IRQ_ERROR    = 2;
  localparam int IRQ_ABORTED  = 3;
  localparam int IRQ_REFUSED  = 4;

  // Byte offset ignored
  logic unused_byte_offset;

  assign unused_byte_offset = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // INPUT REGISTERS
  logic          aw_valid;
  logic [11:2]   aw_addr;
  logic          w_valid;
  logic [31:0]   w_data;
  logic          ar_valid;
  logic [11:2]   ar_addr;
  core_status_t  core;                       // status as seen on this clock
  logic          core_busy_before;           // previous samples, for edges
  logic          core_overflow_before;
  logic          core_error_before;

  always_ff @(posedge clk) begin
    aw_addr              <= s_axil_awaddr[11:2];
    w_data               <= s_axil_wdata;
    ar_addr              <= s_axil_araddr[11:2];
    core                 <= status;
    core_busy_before     <= core.busy;
    core_overflow_before <= core.overflow;
    core_error_before    <= core.error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= s_axil_awvalid;
      w_valid  <= s_axil_wvalid;
      ar_valid <= s_axil_arvalid;
    end
  end

  // WRITE HANDSHAKE
  // The ready outputs are flops, so both are raised for one cycle once both
  // valids are seen in the input registers. The handshake is confirmed a
  // cycle later from the valids registered at the ready cycle, which keeps a
  // master that drops valid in its own reset from writing anything.
  // Every ready and valid flop of the slave also takes port_rst, so that
  // none is high in the first cycle of the reset.
  logic write_ready;
  logic write_check;
  logic write_idle;
  logic write_taken;

  assign write_idle  = ~write_ready & ~write_check & ~s_axil_bvalid;
  assign write_taken = write_check & aw_valid & w_valid;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_idle & aw_valid & w_valid;
    end
    if (rst) begin
      write_check <= 1'b0;
    end else begin
      write_check <= write_ready;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  // READ HANDSHAKE
  // Same schedule as the write, so a read and a write taken at one edge
  // commit together and the read returns the value from before the write.
  logic read_ready;
  logic read_check;
  logic read_idle;
  logic read_taken;

  assign read_idle  = ~read_ready & ~read_check & ~s_axil_rvalid;
  assign read_taken = read_check & ar_valid;

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_idle & ar_valid;
    end
    if (rst) begin
      read_check <= 1'b0;
    end else begin
      read_check <= read_ready;
    end
  end

  assign s_axil_arready = read_ready;

  // WRITE DECODE
  logic [3:0] write_word;
  logic       write_in_range;
  logic       write_read_only;
  logic       start_write;
  logic       start_req;
  logic       status_busy;
  logic       start_refused;
  logic       write_error;
  logic       write_apply;

  assign write_word      = aw_addr[5:2];
  assign write_in_range  = aw_addr[11:6] == '0;
  assign status_busy     = start_req | core.busy;
  assign start_write     = write_word == REG_CTRL && w_data[0];
  // START also waits for start_ack to fall, so that the core never sees a
  // new request before it has finished the handshake of the last one.
  assign start_refused   = start_write & (status_busy | core.in_reset | core.start_ack);
  assign write_error     = ~write_in_range | write_read_only | start_refused;
  assign write_apply     = write_taken & ~write_error;

  always_comb begin
    case (write_word)
      REG_ID,
      REG_STATUS,
      REG_BLOCKS_USED,
      REG_ENTRIES_DROPPED,
      REG_PRIMS_DISCARDED,
      REG_ERROR_ADDR_LO,
      REG_ERROR_ADDR_HI: write_read_only = 1'b1;
      default:           write_read_only = 1'b0;
    endcase
  end

  // FRAME REGISTERS
  logic [ADDR_W-7:0]  list_base;             // address bits 39:6
  logic [INDEX_W-1:0] list_limit;
  logic [ADDR_W-7:0]  head_base;             // address bits 39:6
  logic [12:0]        screen_width;
  logic [12:0]        screen_height;
  logic [4:0]         irq_enable;
  logic               registers_clk;

  nqb_clock_gate u_registers_gate (
    .clk         (clk),
    .enable      (write_apply),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (registers_clk)
  );

  always_ff @(posedge registers_clk) begin
    if (rst) begin
      list_base     <= '0;
      list_limit    <= '0;
      head_base     <= '0;
      screen_width  <= '0;
      screen_height <= '0;
      irq_enable    <= '0;
    end else if (write_apply) begin
      case (write_word)
        REG_IRQ_ENABLE:   irq_enable        <= w_data[4:0];
        REG_LIST_BASE_LO: list_base[25:0]   <= w_data[31:6];
        REG_LIST_BASE_HI: list_base[33:26]  <= w_data[7:0];
        REG_LIST_LIMIT:   list_limit        <= w_data[27:0];
        REG_HEAD_BASE_LO: head_base[25:0]   <= w_data[31:6];
        REG_HEAD_BASE_HI: head_base[33:26]  <= w_data[7:0];
        REG_SCREEN: begin
          screen_width  <= w_data[12:0];
          screen_height <= w_data[28:16];
        end
        default: ;
      endcase
    end
  end

  // FRAME COMMAND
  // START copies the frame registers into the command, which stays stable
  // while start_req is high. The request is dropped when the core shows the
  // frame taken, or shows itself in reset, which aborts the frame.
  logic          start_accept;
  frame_params_t params;

  logic          params_clk;

  assign start_accept = write_apply & start_write;

  nqb_clock_gate u_params_gate (
    .clk         (clk),
    .enable      (start_accept),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    if (start_accept) begin
      params.list_base  <= list_base;
      params.list_limit <= list_limit;
      params.head_base  <= head_base;
      params.width      <= screen_width;
      params.height     <= screen_height;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_req <= 1'b0;
    end else if (start_accept) begin
      start_req <= 1'b1;
    end else if (core.start_ack | core.in_reset) begin
      start_req <= 1'b0;
    end
  end

  assign cmd.start_req = start_req;
  assign cmd.params    = params;

  // INTERRUPT EVENTS
  logic       busy_fell;
  logic [4:0] irq_event;
  logic [4:0] irq_clear;
  logic [4:0] irq_status;
  logic [4:0] irq_status_next;
  logic [4:0] irq_enable_next;

  assign busy_fell = core_busy_before & ~core.busy;

  assign irq_event[IRQ_DONE]     = busy_fell & ~core.in_reset;
  assign irq_event[IRQ_OVERFLOW] = core.overflow & ~core_overflow_before;
  assign irq_event[IRQ_ERROR]    = core.error & ~core_error_before;
  assign irq_event[IRQ_ABORTED]  = core.in_reset & (start_req | busy_fell);
  assign irq_event[IRQ_REFUSED]  = write_taken & write_in_range & start_refused;

  // An event in the cycle of a clearing write keeps its bit set.
  assign irq_clear       = (write_apply && write_word == REG_IRQ_STATUS) ? w_data[4:0] : '0;
  assign irq_status_next = irq_event | (irq_status & ~irq_clear);
  assign irq_enable_next = (write_apply && write_word == REG_IRQ_ENABLE) ? w_data[4:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
    end else begin
      irq_status <= irq_status_next;
    end
  end

  // irq also takes the reset port, like the AXI valids, so that an event
  // of a write whose response is lost at the entry of a register reset
  // never shows on irq.
  always_ff @(posedge clk) begin
    if (!rst_n || rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // WRITE RESPONSE
  // bready and rready feed only the valid flop of their channel, because a
  // registered valid must fall in the cycle after its handshake. AXI asks a
  // slave to drive bvalid and rvalid low during reset, so these two flops
  // also take the reset port itself, unregistered, and fall at the first
  // edge that samples it low.
  always_ff @(posedge clk) begin
    if (!rst_n || port_rst || rst) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_taken) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      s_axil_bresp <= OKAY;
    end else if (write_taken) begin
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // READ DATA
  logic [3:0]  read_word;
  logic        read_in_range;
  logic [31:0] read_value;

  assign read_word     = ar_addr[5:2];
  assign read_in_range = ar_addr[11:6] == '0;

  always_comb begin
    read_value = '0;
    case (read_word)
      REG_ID:              read_value = ID_VALUE;
      REG_STATUS:          read_value[3:0] = {core.error, core.overflow, core.in_reset, status_busy};
      REG_IRQ_STATUS:      read_value[4:0] = irq_status;
      REG_IRQ_ENABLE:      read_value[4:0] = irq_enable;
      REG_LIST_BASE_LO:    read_value[31:6] = list_base[25:0];
      REG_LIST_BASE_HI:    read_value[7:0] = list_base[33:26];
      REG_LIST_LIMIT:      read_value[27:0] = list_limit;
      REG_HEAD_BASE_LO:    read_value[31:6] = head_base[25:0];
      REG_HEAD_BASE_HI:    read_value[7:0] = head_base[33:26];
      REG_SCREEN:          read_value = {3'b0, screen_height, 3'b0, screen_width};
      REG_BLOCKS_USED:     read_value[28:0] = core.blocks_used;
      REG_ENTRIES_DROPPED: read_value = core.entries_dropped;
      REG_PRIMS_DISCARDED: read_value = core.prims_discarded;
      REG_ERROR_ADDR_LO:   read_value = core.error_addr[31:0];
      REG_ERROR_ADDR_HI:   read_value[9:0] = {core.error_resp, core.error_addr[39:32]};
      default: ;
    endcase
    if (!read_in_range) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || port_rst || rst) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_taken) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      s_axil_rresp <= OKAY;
    end else if (read_taken) begin
      s_axil_rresp <= read_in_range ? OKAY : SLVERR;
    end
  end

endmodule
