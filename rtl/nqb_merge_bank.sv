// Merge bank: appends entries to the tail lines of its 64 macro-tiles.
module nqb_merge_bank
  import nqb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic                          frame_start,
  // entries from the crossbar, driven by its registers (stage 1)
  input  logic                          in_valid,
  input  logic                          in_eof,
  input  logic [5:0]                    in_line,
  input  logic [ENTRY_W-1:0]            in_entry,
  output logic                          in_ready,
  // allocator
  input  logic [1:0]                    alloc_token,
  input  logic                          alloc_exhausted,
  input  logic [1:0][INDEX_W-1:0]       alloc_index,
  output logic [1:0]                    alloc_take,
  output logic                          alloc_want,
  // row flush bus
  output logic                          flush_valid,
  output logic [BLOCK_W-1:0]            flush_block,
  output logic [INDEX_W-1:0]            flush_index,
  input  logic                          flush_ready,
  // end of frame
  output logic                          done,
  input  logic                          head_read,
  input  logic [5:0]                    head_line,
  output logic [31:0]                   head_word,
  // events
  output logic [1:0]                    drop,        // {stage 2, stage 1}
  output logic                          overflow
);

  localparam int NEXT_LSB  = LINK_NEXT_LSB;
  localparam int COUNT_LSB = LINK_COUNT_LSB;

  typedef enum logic [1:0] {
    SRC_MERGE,                               // merge register
    SRC_DATA,                                // stage-2 data register
    SRC_SRAM,                                // tail-cache read data
    SRC_NEW                                  // new list, built without a read
  } source_t;

  typedef enum logic [1:0] {
    RUN,
    SWEEP,
    FINISHED
  } phase_t;

  // LINE FLOPS
  logic [LINES-1:0] line_valid;              // tail exists
  logic [LINES-1:0] line_closed;             // full block found no index

  // STAGE 2
  logic                 s2_valid;
  logic                 s2_eof;
  logic [5:0]           s2_line;
  logic [ENTRY_W-1:0]   s2_entry;
  source_t              s2_source;
  logic                 s2_first;            // first cycle in stage 2
  logic                 s2_second_index;     // new list took the second index
  logic [INDEX_W-1:0]   fresh_index;
  logic [BLOCK_W-1:0]   data_line;           // stage-2 data register

  // MERGE AND OUT REGISTERS
  logic                 m_valid;
  logic [5:0]           m_line;
  logic [BLOCK_W-1:0]   m_data;
  logic                 m_patch;             // link index arrives this cycle
  logic                 o_valid;
  logic                 o_writeback;         // partial line, else a block to flush
  logic [5:0]           o_line;
  logic [BLOCK_W-1:0]   o_data;
  logic [INDEX_W-1:0]   o_index;             // address of the block
  logic                 o_patch;

  phase_t               phase;
  logic [6:0]           sweep_line;
  logic                 sweep_pending;
  logic [BLOCK_W-1:0]   sram_data;

  // A full block takes its link in stage 2 and a new list its index in
  // stage 1, and the allocator numbers stage 2 first. The values come back
  // in the next cycle, so the link of a full block and the index of the
  // new tail behind it are written one cycle after the insert.
  logic [INDEX_W-1:0] link_index;
  logic [INDEX_W-1:0] new_index;
  logic [BLOCK_W-1:0] m_current;             // merge register with its link

  assign link_index = alloc_index[0];
  assign new_index  = s2_first ? alloc_index[s2_second_index] : fresh_index;

  always_comb begin
    m_current = m_data;
    if (m_patch) begin
      m_current[NEXT_LSB +: INDEX_W] = link_index;
    end
  end

  // STAGE 2 INSERT
  logic [BLOCK_W-1:0] source_line;
  logic [2:0]         count;
  logic [INDEX_W-1:0] own_index;
  logic [5*ENTRY_W-1:0] slots;
  logic [BLOCK_W-1:0] merged_line;
  logic [BLOCK_W-1:0] empty_tail;
  logic               full;

  always_comb begin
    unique case (s2_source)
      SRC_MERGE: source_line = m_current;
      SRC_DATA:  source_line = data_line;
      SRC_SRAM:  source_line = sram_data;
      default:   source_line = '0;
    endcase
  end

  assign count     = (s2_source == SRC_NEW) ? 3'd0 : source_line[COUNT_LSB +: 3];
  assign own_index = (s2_source == SRC_NEW) ? new_index : source_line[NEXT_LSB +: INDEX_W];
  assign full      = (count == 3'd4);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slots[k * ENTRY_W +: ENTRY_W] = (count == 3'(k)) ? s2_entry : source_line[k * ENTRY_W +: ENTRY_W];
    end
  end

  assign merged_line = {1'b0, count + 3'd1, own_index, slots};
  assign empty_tail  = '0;

  // STAGE 2 CONTROL
  // The out register is loaded only when it was empty at the start of the
  // cycle. An insert that needs it twice (eviction and full block) evicts
  // first and inserts once the out register is free again.
  logic have_token;
  logic live;
  logic fail;
  logic evict_needed;
  logic evict;
  logic s2_done;
  logic s2_take;
  logic s2_drop;
  logic s2_load_m;
  logic s2_full_out;

  assign have_token   = (alloc_token != 2'd0);
  assign live         = s2_valid & ~s2_eof & ~line_closed[s2_line];
  assign fail         = full & ~have_token & alloc_exhausted;
  assign evict_needed = m_valid & (s2_eof | ((s2_source != SRC_MERGE) & ~fail));
  assign evict        = (live | (s2_valid & s2_eof)) & evict_needed & ~o_valid;
  assign s2_drop      = s2_valid & ~s2_eof & line_closed[s2_line];

  always_comb begin
    if (!s2_valid) begin
      s2_done = 1'b0;
    end else if (s2_eof) begin
      s2_done = ~m_valid | ~o_valid;
    end else if (s2_drop) begin
      s2_done = 1'b1;
    end else if (full) begin
      s2_done = ~evict_needed & ~o_valid & (have_token | alloc_exhausted);
    end else begin
      s2_done = ~evict_needed | ~o_valid;
    end
  end

  assign s2_take     = live & full & s2_done & ~fail;
  assign s2_full_out = live & full & s2_done;
  assign s2_load_m   = live & s2_done & ~fail;

  // STAGE 1
  // Stage 1 compares its line with the line the merge register holds after
  // this cycle, the line leaving it in this cycle and a partial line in the
  // out register. A full block in the out register is not compared.
  logic       s2_free;
  logic       after_valid;
  logic [5:0] after_line;
  logic       leaving;
  logic       hit_after;
  logic       hit_leaving;
  logic       hit_out;
  logic       s1_closed;
  logic       s1_new;
  logic       s1_take_ok;
  logic       s1_drop;
  logic       s1_move;
  logic       s1_read;
  logic       s1_take;
  source_t    s1_source;

  assign s2_free = ~s2_valid | s2_done;

  always_comb begin
    after_valid = m_valid;
    after_line  = m_line;
    if (s2_valid && !s2_drop) begin
      if (s2_eof) begin
        after_valid = 1'b0;
      end else if (fail) begin
        after_valid = m_valid & (s2_source != SRC_MERGE);
      end else begin
        after_valid = 1'b1;
        after_line  = s2_line;
      end
    end
  end

  assign leaving     = evict & s2_done;
  assign hit_after   = after_valid & (after_line == in_line);
  assign hit_leaving = leaving & (m_line == in_line);
  assign hit_out     = o_valid & o_writeback & (o_line == in_line);
  assign s1_closed   = line_closed[in_line];
  assign s1_new      = ~in_eof & ~s1_closed & ~hit_after & ~hit_leaving & ~hit_out & ~line_valid[in_line];
  assign s1_take_ok  = alloc_token > 2'(s2_take);
  assign s1_drop     = in_valid & (phase == RUN) & ~in_eof & (s1_closed | (s1_new & alloc_exhausted));
  assign s1_move     = in_valid & (phase == RUN) & ~s1_drop & s2_free & (~s1_new | s1_take_ok);
  assign s1_read     = s1_move & ~in_eof & ~hit_after & ~hit_leaving & ~hit_out & ~s1_new;
  assign s1_take     = s1_move & s1_new;
  assign in_ready    = s1_drop | s1_move;

  always_comb begin
    if (hit_after) begin
      s1_source = SRC_MERGE;
    end else if (hit_leaving || hit_out) begin
      s1_source = SRC_DATA;
    end else if (s1_new) begin
      s1_source = SRC_NEW;
    end else begin
      s1_source = SRC_SRAM;
    end
  end

  assign alloc_take = 2'(s2_take) + 2'(s1_take);
  assign alloc_want = ~alloc_exhausted
                    & ((live & full & ~s2_take) | (in_valid & (phase == RUN) & s1_new & ~s1_take));

  // SRAM PORT
  // A stage-1 read has priority; a partial line is written back in the
  // first cycle without one. The sweep reads only when the out register is
  // empty, so it never meets a write-back.
  logic sweep_read;
  logic write_back;

  assign write_back = o_valid & o_writeback & ~s1_read;

  for (genvar h = 0; h < 2; h++) begin : g_half
    nqb_sram_64x256 u_tail (
      .clk   (clk),
      .ce    (s1_read | write_back | sweep_read),
      .we    (write_back),
      .addr  (s1_read ? in_line : (sweep_read ? sweep_line[5:0] : o_line)),
      .wdata (o_data[256*h +: 256]),
      .rdata (sram_data[256*h +: 256])
    );
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
    end else begin
      s2_valid <= s1_move | (s2_valid & ~s2_done);
      s2_first <= s1_move;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_eof          <= in_eof;
      s2_line         <= in_line;
      s2_entry        <= in_entry;
      s2_source       <= s1_source;
      s2_second_index <= s2_take;
    end
    if (s2_first) begin
      fresh_index <= new_index;
    end
  end

  logic data_load;
  logic data_clk;

  assign data_load = s1_move & (hit_leaving | hit_out) & ~hit_after;

  nqb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_line <= hit_leaving ? m_current : o_data;
  end

  // MERGE REGISTER
  logic m_clk;

  nqb_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (s2_load_m | m_patch),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    if (s2_load_m) begin
      m_data <= full ? empty_tail : merged_line;
    end else begin
      m_data <= m_current;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      m_valid <= 1'b0;
      m_patch <= 1'b0;
    end else begin
      m_valid <= s2_load_m | (m_valid & ~evict & ~(s2_full_out & fail & (s2_source == SRC_MERGE)));
      m_patch <= s2_load_m & full;
    end
    if (s2_load_m) begin
      m_line <= s2_line;
    end
  end

  // OUT REGISTER
  logic o_load;
  logic o_clk;
  logic o_leave;

  assign o_load  = evict | s2_full_out | sweep_pending;
  assign o_leave = write_back | (flush_valid & flush_ready);

  nqb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (o_load | o_patch),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (o_clk)
  );

  always_ff @(posedge o_clk) begin
    if (sweep_pending) begin
      o_data <= {1'b1, sram_data[BLOCK_W-2:0]};
    end else if (evict) begin
      o_data <= m_current;
    end else if (s2_full_out) begin
      o_data <= {fail, 3'd5, own_index, slots};
    end else begin
      o_data[NEXT_LSB +: INDEX_W] <= link_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      o_valid <= 1'b0;
      o_patch <= 1'b0;
    end else begin
      o_valid <= o_load | (o_valid & ~o_leave);
      o_patch <= s2_take;
    end
    if (o_load) begin
      o_writeback <= evict;
      o_line      <= m_line;
      o_index     <= sweep_pending ? sram_data[NEXT_LSB +: INDEX_W] : own_index;
    end
  end

  assign flush_valid = o_valid & ~o_writeback & ~o_patch;
  assign flush_block = o_data;
  assign flush_index = o_index;

  // LINE STATE
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      line_valid  <= '0;
      line_closed <= '0;
    end else begin
      if (s1_take) begin
        line_valid[in_line] <= 1'b1;
      end
      if (s2_full_out && fail) begin
        line_valid[s2_line]  <= 1'b0;
        line_closed[s2_line] <= 1'b1;
      end
    end
  end

  // SWEEP
  // The end-of-frame token leaves stage 2 once the merge register has gone
  // to the out register. Every valid line, an empty one too, then goes out
  // as a last block, read only when the out register is empty.
  logic sweep_end;

  assign sweep_end  = sweep_line[6];
  assign sweep_read = (phase == SWEEP) & ~sweep_end & ~sweep_pending & ~o_valid & line_valid[sweep_line[5:0]];

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      phase         <= RUN;
      sweep_line    <= '0;
      sweep_pending <= 1'b0;
    end else begin
      sweep_pending <= sweep_read;
      unique case (phase)
        RUN: begin
          if (s2_valid && s2_eof && s2_done) begin
            phase <= SWEEP;
          end
        end
        SWEEP: begin
          if (!sweep_end && !sweep_pending && (!line_valid[sweep_line[5:0]] || !o_valid)) begin
            sweep_line <= sweep_line + 7'd1;
          end
          if (sweep_end && !sweep_pending && !o_valid) begin
            phase <= FINISHED;
          end
        end
        default: ;
      endcase
    end
  end

  assign done = (phase == FINISHED);

  // LIST HEADS
  // Head valid is a flop pair (valid or closed); the memory holds the index.
  logic               head_write;
  logic               head_seen;
  logic [INDEX_W-1:0] head_data;

  assign head_write = s2_valid & s2_first & (s2_source == SRC_NEW) & ~s2_eof;

  nqb_sram_64x28 u_head (
    .clk   (clk),
    .ce    (head_write | (head_read & done)),
    .we    (head_write),
    .addr  (head_write ? s2_line : head_line),
    .wdata (new_index),
    .rdata (head_data)
  );

  always_ff @(posedge clk) begin
    if (head_read) begin
      head_seen <= line_valid[head_line] | line_closed[head_line];
    end
  end

  assign head_word = {head_seen, 3'd0, head_seen ? head_data : {INDEX_W{1'b0}}};

  // EVENTS
  assign drop     = {s2_drop, s1_drop};
  assign overflow = (s1_drop & s1_new) | (s2_full_out & fail);

endmodule
