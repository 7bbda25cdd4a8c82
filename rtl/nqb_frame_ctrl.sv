// Frame control: start handshake, drain, head table, completion and status.
module nqb_frame_ctrl
  import nqb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  // register side
  input  command_t                      cmd,
  output core_status_t                  status,
  // frame parameters
  output logic                          frame_start,
  output logic [5:0]                    frame_mtw,
  output logic [4:0]                    frame_mth,
  output logic [ADDR_W-7:0]             list_base,
  output logic [INDEX_W-1:0]            list_limit,
  output logic [ADDR_W-7:0]             head_base,
  // events
  input  logic                          prim_discard,
  input  logic [BANKS-1:0][1:0]         bank_drop,     // {stage 2, stage 1}
  input  logic [BANKS-1:0]              bank_overflow,
  input  logic [INDEX_W:0]              blocks_used,
  input  logic                          axi_error,
  input  logic [ADDR_W-1:0]             axi_error_addr,
  input  logic [1:0]                    axi_error_resp,
  // drain
  input  logic [BANKS-1:0]              bank_done,
  input  logic                          queue_idle,
  input  logic                          axi_idle,
  // head table
  output logic [BANKS-1:0]              head_read,
  output logic [5:0]                    head_line,
  input  logic [BANKS-1:0][31:0]        head_word,
  output logic                          head_valid,
  output logic [BLOCK_W-1:0]            head_block,
  output logic [4:0]                    head_number,
  input  logic                          head_ready
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    HEADS,
    FINISH
  } state_t;

  state_t state;
  logic   start_ack;
  logic   busy;
  logic   take;

  // START HANDSHAKE
  assign take = (state == IDLE) & ~rst & cmd.start_req & ~start_ack;

  // FRAME PARAMETERS
  logic [6:0] columns;
  logic [6:0] rows;

  assign columns = 7'(({1'b0, cmd.params.width} + 14'd127) >> 7);
  assign rows    = 7'(({1'b0, cmd.params.height} + 14'd127) >> 7);

  // The screen size is reset so that the front end never sees an unknown
  // range; the bases and the limit are used only inside a frame.
  logic params_clk;

  nqb_clock_gate u_params_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    if (rst) begin
      frame_mtw <= '0;
      frame_mth <= '0;
    end else if (take) begin
      frame_mtw <= (columns > 7'd32) ? 6'd32 : columns[5:0];
      frame_mth <= (rows > 7'd16) ? 5'd16 : rows[4:0];
    end
    if (take) begin
      list_base  <= cmd.params.list_base;
      list_limit <= cmd.params.list_limit;
      head_base  <= cmd.params.head_base;
    end
  end

  // HEAD TABLE
  // Block k holds macro-tiles 16k to 16k+15, which are lines
  // {k[4:2], k[0], j} of the four banks of row k[1], word 4j+bank.
  logic       offer;
  logic [2:0] phase;
  logic       reading;
  logic       capture;
  logic [1:0] capture_phase;
  logic       last_block;

  assign reading     = (state == HEADS) & ~offer & (phase < 3'd4);
  assign head_line   = {head_number[4:2], head_number[0], phase[1:0]};
  assign last_block  = (head_number == 5'd31);

  for (genvar b = 0; b < BANKS; b++) begin : g_head_read
    assign head_read[b] = reading & ((b / 4) == 32'(head_number[1]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= reading;
    end
    capture_phase <= phase[1:0];
  end

  // One gate for each quarter of the block, so the words need no hold mux.
  for (genvar j = 0; j < 4; j++) begin : g_head_part
    logic part_clk;

    nqb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (capture & (capture_phase == 2'(j))),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (part_clk)
    );

    logic [127:0] words;

    always_ff @(posedge part_clk) begin
      for (int w = 0; w < 4; w++) begin
        words[w * 32 +: 32] <= head_word[4 * head_number[1] + w];
      end
    end

    assign head_block[128 * j +: 128] = words;
  end

  assign head_valid = offer;

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      start_ack   <= 1'b0;
      busy        <= 1'b0;
      frame_start <= 1'b0;
      offer       <= 1'b0;
      phase       <= '0;
      head_number <= '0;
    end else begin
      frame_start <= take;
      if (take) begin
        start_ack <= 1'b1;
      end else if (!cmd.start_req) begin
        start_ack <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          if (take) begin
            busy  <= 1'b1;
            state <= RUN;
          end
        end

        // The done flags of the last frame are cleared by frame_start.
        RUN: begin
          phase       <= '0;
          head_number <= '0;
          if (!frame_start && &bank_done) begin
            state <= HEADS;
          end
        end

        HEADS: begin
          if (offer) begin
            if (head_ready) begin
              offer       <= 1'b0;
              phase       <= '0;
              head_number <= head_number + 5'd1;
              if (last_block) begin
                state <= FINISH;
              end
            end
          end else if (phase == 3'd4) begin
            offer <= 1'b1;
          end else begin
            phase <= phase + 3'd1;
          end
        end

        FINISH: begin
          if (queue_idle && axi_idle) begin
            busy  <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // COUNTERS
  // The banks register their drops; their sum is registered here before it
  // is added, so that neither the wires nor the adder share a cycle.
  logic [4:0]  drop_sum;
  logic [4:0]  drop_sum_q;
  logic        discard_q;
  logic        overflow;
  logic [31:0] entries_dropped;
  logic [31:0] prims_discarded;

  always_comb begin
    drop_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      drop_sum = drop_sum + 5'(bank_drop[b][0]) + 5'(bank_drop[b][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      drop_sum_q      <= '0;
      discard_q       <= 1'b0;
      overflow        <= 1'b0;
      entries_dropped <= '0;
      prims_discarded <= '0;
    end else begin
      drop_sum_q      <= drop_sum;
      discard_q       <= prim_discard;
      overflow        <= overflow | (|bank_overflow);
      entries_dropped <= entries_dropped + 32'(drop_sum_q);
      prims_discarded <= prims_discarded + 32'(discard_q);
    end
  end

  // STATUS
  always_comb begin
    status                 = '0;
    status.in_reset        = rst;
    status.start_ack       = start_ack;
    status.busy            = busy;
    status.overflow        = overflow;
    status.error           = axi_error;
    status.error_addr      = axi_error_addr;
    status.error_resp      = axi_error_resp;
    status.blocks_used     = blocks_used;
    status.entries_dropped = entries_dropped;
    status.prims_discarded = prims_discarded;
  end

endmodule
