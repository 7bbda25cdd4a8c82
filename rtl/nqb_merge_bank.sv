// Merge bank: appends entries to the tail lines of its 64 macro-tiles.
module nqb_merge_bank
  import nqb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic                          frame_start,
  // entries from the crossbar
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
  output logic                          alloc_want,  // registered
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
  // events, registered
  output logic [1:0]                    drop,        // {stage 2, stage 1}
  output logic                          overflow
);

  localparam int NEXT_LSB  = LINK_NEXT_LSB;
  localparam int COUNT_LSB = LINK_COUNT_LSB;
  localparam int SLOTS_W   = SLOTS * ENTRY_W;

  typedef enum logic [1:0] {
    SRC_MERGE,                               // merge register
    SRC_OUT,                                 // out register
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

  // STAGE 1
  logic                 s1_valid;
  logic                 s1_eof;
  logic [5:0]           s1_line;
  logic [ENTRY_W-1:0]   s1_entry;
  logic                 s1_line_valid;       // valid flop of s1_line, kept current
  logic                 s1_line_closed;

  // STAGE 2
  logic                 s2_valid;
  logic                 s2_eof;
  logic [5:0]           s2_line;
  logic                 s2_closed;           // closed flop of s2_line, kept current
  logic [ENTRY_W-1:0]   s2_entry;
  source_t              s2_source;
  logic                 s2_first;            // first cycle in stage 2
  logic                 s2_second_index;     // new list took the second index
  logic [INDEX_W-1:0]   fresh_index;

  // MERGE AND OUT REGISTERS
  // Slots at or above the count of a tail line may hold stale entries. The
  // insert clears them, and the sweep passes its lines through the insert,
  // since only a last block leaves with fewer than five entries.
  logic                 m_valid;
  logic [5:0]           m_line;
  logic [2:0]           m_count;
  logic [SLOTS_W-1:0]   m_slots;
  logic [INDEX_W-1:0]   m_next;
  logic                 m_patch;             // link index arrives this cycle
  logic                 o_valid;
  logic                 o_writeback;         // partial line, else a block to flush
  logic [5:0]           o_line;
  logic                 o_last;
  logic [2:0]           o_count;
  logic [SLOTS_W-1:0]   o_slots;
  logic [INDEX_W-1:0]   o_next;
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
  logic [INDEX_W-1:0] m_link;
  logic [BLOCK_W-1:0] m_current;             // merge register with its link
  logic [BLOCK_W-1:0] o_current;

  assign link_index = alloc_index[0];
  assign new_index  = s2_first ? alloc_index[s2_second_index] : fresh_index;
  assign m_link     = m_patch ? link_index : m_next;
  assign m_current  = {1'b0, m_count, m_link, m_slots};
  assign o_current  = {o_last, o_count, o_next, o_slots};

  // STAGE 2 INSERT
  logic [BLOCK_W-1:0] source_line;
  logic [2:0]         count;
  logic [INDEX_W-1:0] own_index;
  logic [SLOTS_W-1:0] slots;
  logic               full;
  logic               live;                  // entry to insert in stage 2

  always_comb begin
    unique case (s2_source)
      SRC_MERGE: source_line = m_current;
      SRC_OUT:   source_line = o_current;
      SRC_SRAM:  source_line = sram_data;
      default:   source_line = '0;
    endcase
  end

  assign count     = source_line[COUNT_LSB +: 3];
  assign own_index = (s2_source == SRC_NEW) ? new_index : source_line[NEXT_LSB +: INDEX_W];
  assign full      = (count == 3'd4);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (live && count == 3'(k)) begin
        slots[k * ENTRY_W +: ENTRY_W] = s2_entry;
      end else if (count > 3'(k)) begin
        slots[k * ENTRY_W +: ENTRY_W] = source_line[k * ENTRY_W +: ENTRY_W];
      end else begin
        slots[k * ENTRY_W +: ENTRY_W] = '0;
      end
    end
  end

  // STAGE 2 CONTROL
  // The out register is loaded only when it is empty at the start of the
  // cycle, or when its block leaves on the flush bus in the cycle. The
  // queue grants the bus a cycle ahead, so flush_ready comes from a flop.
  // An insert that needs it twice (eviction and full block) evicts
  // first and inserts once the out register is free again. The eviction
  // does not wait for the fill to be known, which also evicts ahead of a
  // full block that finds no index; that costs a cycle only at overflow.
  logic have_token;
  logic s2_drop;
  logic evict_needed;
  logic evict;
  logic fill;                                // live entry fills its line
  logic fail;
  logic done_partial;
  logic done_full;
  logic s2_done;
  logic s2_take;
  logic s2_load_m;
  logic s2_full_out;
  logic closing;
  logic park;
  logic o_free;                              // out register can be loaded
  logic evict_direct;

  assign o_free       = ~o_valid | (flush_valid & flush_ready);
  assign have_token   = (alloc_token != 2'd0);
  assign live         = s2_valid & ~s2_eof & ~s2_closed;
  assign s2_drop      = s2_valid & ~s2_eof & s2_closed;
  assign evict_needed = m_valid & (s2_eof | (s2_source != SRC_MERGE));
  assign evict        = s2_valid & ~s2_drop & evict_needed & o_free;
  assign done_partial = s2_valid & (s2_drop | ~evict_needed | o_free | evict_direct);
  assign done_full    = ~evict_needed & o_free & (have_token | alloc_exhausted);
  assign fill         = live & full;
  assign fail         = fill & ~have_token & alloc_exhausted;
  assign s2_done      = fill ? done_full : done_partial;
  assign s2_take      = fill & done_full & have_token;
  assign s2_full_out  = fill & done_full;
  assign s2_load_m    = live & s2_done & ~fail;
  assign closing      = s2_full_out & fail;

  // A line that must leave while a full block waits in the out register is
  // written back from the merge register itself, in a cycle in which
  // stage 1 cannot read: it is empty or holds the line that stage 2 keeps.
  // A line whose link is still arriving waits, so that the late index does
  // not reach the SRAM's data pins.
  assign evict_direct = s2_valid & ~s2_drop & ~s2_eof & evict_needed & (phase == RUN) & o_valid & ~o_writeback
                      & ~flush_ready & ~m_patch & (~s1_valid | (s1_line == s2_line));

  // A line forwarded from the out register is read there in stage 2. When
  // it fills behind a line that must be evicted first, the eviction takes
  // the out register, so the line is parked unchanged in the merge register
  // and the insert follows from there.
  assign park = live & (s2_source == SRC_OUT) & (o_count == 3'd4) & evict;

  // STAGE 1 CONTROL
  // Stage 1 compares its line with the line the merge register holds after
  // this cycle, the line leaving it in this cycle and a partial line in the
  // out register. A full block in the out register is not compared. Both
  // outcomes of the fill in stage 2 are worked out in parallel, because
  // the fill comes from the count in the SRAM read data.
  typedef struct packed {
    logic    move;
    logic    read;
    logic    take;
    logic    drop;
    logic    fresh;
    source_t source;
  } plan_t;

  function automatic plan_t stage1_plan(input logic s2_free,
                                        input logic after_valid,
                                        input logic leaving,
                                        input logic tokens_left);
    plan_t plan;
    logic  hit_after;
    logic  hit_leaving;
    logic  hit_out;
    logic  running;

    running     = s1_valid & (phase == RUN);
    hit_after   = after_valid & (((s2_valid & ~s2_drop) ? s2_line : m_line) == s1_line);
    hit_leaving = leaving & (m_line == s1_line);
    hit_out     = o_valid & o_writeback & (o_line == s1_line);
    plan.fresh  = ~s1_eof & ~s1_line_closed & ~hit_after & ~hit_leaving & ~hit_out & ~s1_line_valid;
    plan.drop   = running & ~s1_eof & (s1_line_closed | (plan.fresh & alloc_exhausted));
    plan.move   = running & ~plan.drop & s2_free & (~plan.fresh | tokens_left);
    plan.read   = plan.move & ~s1_eof & ~hit_after & ~hit_leaving & ~hit_out & ~plan.fresh;
    plan.take   = plan.move & plan.fresh;
    if (hit_after) begin
      plan.source = SRC_MERGE;
    end else if (hit_leaving || hit_out) begin
      plan.source = SRC_OUT;
    end else if (plan.fresh) begin
      plan.source = SRC_NEW;
    end else begin
      plan.source = SRC_SRAM;
    end
    return plan;
  endfunction

  logic  after_partial;                      // merge register holds a line after this cycle
  plan_t plan_partial;
  plan_t plan_full;
  plan_t plan;
  logic  s1_new;
  logic  s1_drop;
  logic  s1_move;
  logic  s1_read;
  logic  s1_take;

  assign after_partial = (s2_valid & ~s2_drop) ? ~s2_eof : m_valid;
  assign plan_partial  = stage1_plan(done_partial | ~s2_valid, after_partial, evict, alloc_token != 2'd0);
  assign plan_full     = stage1_plan(done_full, have_token, 1'b0, alloc_token > 2'd1);
  assign plan          = fill ? plan_full : plan_partial;

  assign s1_new   = plan.fresh;
  assign s1_drop  = plan.drop;
  assign s1_move  = plan.move;
  assign s1_read  = plan.read;
  assign s1_take  = plan.take;
  assign in_ready = ~s1_valid | s1_drop | s1_move;

  assign alloc_take = 2'(s2_take) + 2'(s1_take);

  // SRAM PORT
  // A stage-1 read has priority; a partial line is written back in the
  // first cycle without one. The sweep reads only when the out register is
  // empty, so it never meets a write-back.
  logic sweep_read;
  logic write_back;
  logic [BLOCK_W-1:0] direct_line;

  assign direct_line = {1'b0, m_count, m_next, m_slots};

  assign write_back = o_valid & o_writeback & ~s1_read;

  for (genvar h = 0; h < 2; h++) begin : g_half
    nqb_sram_64x256 u_tail (
      .clk   (clk),
      .ce    (s1_read | write_back | sweep_read | evict_direct),
      .we    (write_back | evict_direct),
      .addr  (s1_read ? s1_line : (sweep_read ? sweep_line[5:0] : (evict_direct ? m_line : o_line))),
      .wdata (evict_direct ? direct_line[256*h +: 256] : o_current[256*h +: 256]),
      .rdata (sram_data[256*h +: 256])
    );
  end

  // STAGE 1 REGISTERS
  // The valid and closed flops of an entry's line are looked up as it is
  // loaded, a cycle before they are needed, and follow the two updates that
  // can reach them meanwhile: a new list in stage 1 and a list closing in
  // stage 2.
  logic s1_load;
  logic s1_clk;
  logic in_opened;
  logic in_closing;
  logic s1_closing;

  assign s1_load    = in_valid & in_ready;
  assign in_opened  = s1_take & (s1_line == in_line);
  assign in_closing = closing & (s2_line == in_line);
  assign s1_closing = closing & (s2_line == s1_line);

  nqb_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_entry <= in_entry;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load | (s1_valid & ~in_ready);
    end
    if (s1_load) begin
      s1_eof         <= in_eof;
      s1_line        <= in_line;
      s1_line_valid  <= (line_valid[in_line] | in_opened) & ~in_closing;
      s1_line_closed <= line_closed[in_line] | in_closing;
    end else if (s1_closing) begin
      s1_line_valid  <= 1'b0;
      s1_line_closed <= 1'b1;
    end
  end

  // STAGE 2 REGISTERS
  logic s2_clk;

  nqb_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_move),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_entry <= s1_entry;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
    end else begin
      s2_valid <= s1_move | (s2_valid & ~s2_done);
      s2_first <= s1_move;
    end
    if (s1_move) begin
      s2_eof          <= s1_eof;
      s2_line         <= s1_line;
      s2_closed       <= s1_line_closed | s1_closing;
      s2_second_index <= s2_take;
      s2_source       <= plan.source;
    end else if (park) begin
      s2_source <= SRC_MERGE;
    end else if (phase == SWEEP) begin
      s2_source <= SRC_SRAM;               // sweep reads pass through the insert
    end
  end

  logic fresh_clk;

  nqb_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (s2_first),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (s2_first) begin
      fresh_index <= new_index;
    end
  end

  // MERGE REGISTER
  logic m_load;
  logic m_clk;

  assign m_load = s2_load_m | park;

  nqb_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (m_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_count <= full ? {park, 2'd0} : count + 3'd1;
    m_slots <= slots;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      m_valid <= 1'b0;
      m_patch <= 1'b0;
    end else begin
      m_valid <= m_load | (m_valid & ~evict & ~evict_direct & ~closing);
      m_patch <= s2_take;
    end
    if (m_load) begin
      m_line <= s2_line;
    end
  end

  logic m_next_clk;

  nqb_clock_gate u_merge_next_gate (
    .clk         (clk),
    .enable      (m_load | m_patch),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (m_next_clk)
  );

  always_ff @(posedge m_next_clk) begin
    if (m_load) begin
      m_next <= own_index;
    end else if (m_patch) begin
      m_next <= link_index;
    end
  end

  // OUT REGISTER
  logic               o_load;
  logic               o_clk;
  logic               o_leave;

  assign o_load  = evict | s2_full_out | sweep_pending;
  assign o_leave = write_back | (flush_valid & flush_ready);

  nqb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (o_load),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (o_clk)
  );

  always_ff @(posedge o_clk) begin
    if (sweep_pending) begin
      o_last  <= 1'b1;
      o_count <= count;
      o_slots <= slots;
      o_index <= own_index;
    end else if (evict) begin
      o_last  <= 1'b0;
      o_count <= m_count;
      o_slots <= m_slots;
    end else begin
      o_last  <= fail;
      o_count <= 3'd5;
      o_slots <= slots;
      o_index <= own_index;
    end
  end

  // The link of a full block is written a cycle after the block itself.
  logic o_next_clk;

  nqb_clock_gate u_out_next_gate (
    .clk         (clk),
    .enable      (o_load | o_patch),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (o_next_clk)
  );

  always_ff @(posedge o_next_clk) begin
    if (evict) begin
      o_next <= m_link;
    end else if (o_patch) begin
      o_next <= link_index;
    end else begin
      o_next <= own_index;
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
      o_writeback <= evict & ~sweep_pending;
      o_line      <= m_line;
    end
  end

  assign flush_valid = o_valid & ~o_writeback;
  assign flush_block = o_current;
  assign flush_index = o_index;

  // LINE STATE
  // The valid and closed flops change only at a new list, a closing list,
  // a frame start and a reset, so their gate opens on exactly these. Reset
  // and frame start open it for every line, which clears them from any
  // start state.
  logic line_clk;

  nqb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (frame_start | s1_take | closing),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst || frame_start) begin
      line_valid  <= '0;
      line_closed <= '0;
    end else begin
      if (s1_take) begin
        line_valid[s1_line] <= 1'b1;
      end
      if (closing) begin
        line_valid[s2_line]  <= 1'b0;
        line_closed[s2_line] <= 1'b1;
      end
    end
  end

  // SWEEP
  // The end-of-frame token leaves stage 2 once the merge register has gone
  // to the out register. Every valid line, an empty one too, then goes out
  // as a last block, read only when the out register is empty. The valid
  // flop of a line is looked up a cycle before it is used.
  logic sweep_end;
  logic sweep_checked;                       // sweep_hit belongs to sweep_line
  logic sweep_hit;
  logic sweep_step;

  assign sweep_end  = sweep_line[6];
  assign sweep_step = (phase == SWEEP) & ~sweep_end & ~sweep_pending & sweep_checked & (~sweep_hit | ~o_valid);
  assign sweep_read = sweep_step & sweep_hit;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      phase         <= RUN;
      sweep_line    <= '0;
      sweep_pending <= 1'b0;
      sweep_checked <= 1'b0;
    end else begin
      sweep_pending <= sweep_read;
      sweep_checked <= (phase == SWEEP) & ~sweep_step;
      if (sweep_step) begin
        sweep_line <= sweep_line + 7'd1;
      end
      unique case (phase)
        RUN: begin
          if (s2_valid && s2_eof && s2_done) begin
            phase <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_end && !sweep_pending && !o_valid) begin
            phase <= FINISHED;
          end
        end
        default: ;
      endcase
    end
    sweep_hit <= line_valid[sweep_line[5:0]];
  end

  assign done = (phase == FINISHED);

  // LIST HEADS
  // Head valid is a flop pair (valid or closed); the memory holds the index,
  // written a cycle after the new list reaches stage 2 from the registered
  // copy of its index.
  logic               head_write;
  logic [5:0]         head_write_line;
  logic               head_seen;
  logic [INDEX_W-1:0] head_data;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      head_write <= 1'b0;
    end else begin
      head_write <= s2_valid & s2_first & (s2_source == SRC_NEW) & ~s2_eof;
    end
    head_write_line <= s2_line;
  end

  nqb_sram_64x28 u_head (
    .clk   (clk),
    .ce    (head_write | (head_read & done)),
    .we    (head_write),
    .addr  (head_write ? head_write_line : head_line),
    .wdata (fresh_index),
    .rdata (head_data)
  );

  always_ff @(posedge clk) begin
    if (head_read) begin
      head_seen <= line_valid[head_line] | line_closed[head_line];
    end
  end

  assign head_word = {head_seen, 3'd0, head_seen ? head_data : {INDEX_W{1'b0}}};

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      alloc_want <= 1'b0;
      drop       <= '0;
      overflow   <= 1'b0;
    end else begin
      alloc_want <= ~alloc_exhausted
                  & ((live & full & ~s2_take) | (s1_valid & (phase == RUN) & s1_new & ~s1_take));
      drop       <= {s2_drop, s1_drop};
      overflow   <= (s1_drop & s1_new) | closing;
    end
  end

endmodule
