// Row flush buses and the 64-block queue in front of the write master.
module nqb_block_queue
  import nqb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,
  input  logic [ADDR_W-7:0]               list_base,     // frame copy, address bits 39:6
  input  logic [ADDR_W-7:0]               head_base,
  // banks
  input  logic [BANKS-1:0]                flush_valid,
  input  logic [BANKS-1:0][BLOCK_W-1:0]   flush_block,
  input  logic [BANKS-1:0][INDEX_W-1:0]   flush_index,
  output logic [BANKS-1:0]                flush_ready,
  // head table
  input  logic                            head_valid,
  input  logic [BLOCK_W-1:0]              head_block,
  input  logic [4:0]                      head_number,
  output logic                            head_ready,
  // write master
  output logic                            blk_valid,
  output logic [BLOCK_W-1:0]              blk_data,
  output logic [ADDR_W-7:0]               blk_addr,      // address bits 39:6
  input  logic                            blk_take,
  output logic                            idle
);

  localparam int ROWS  = 2;
  localparam int DEPTH = 64;

  // ROW BUSES
  // Each row's four banks drive one AND-OR bus, chained through the west
  // channel (banks 0, 1 or 4, 5) and the east channel into a row register
  // at the east edge. The grant is decided a cycle ahead into flops, and
  // only when the row register is sure to be free in that cycle, so a
  // granted bank knows from the start of the cycle that its block leaves
  // and can load the out register again in the same cycle.
  logic [ROWS-1:0]                b_valid;
  logic [ROWS-1:0]                b_valid_next;
  logic [ROWS-1:0][BLOCK_W-1:0]   b_block;
  logic [ROWS-1:0][INDEX_W-1:0]   b_index;
  logic [ROWS-1:0]                b_take;
  logic [ROWS-1:0]                b_take_next;   // row register certainly taken in the next cycle
  logic [ROWS-1:0][2:0]           waiting;       // blocks left in a row's out registers

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [3:0]         request;
    logic [3:0]         grant;             // bank whose block moves in this cycle
    logic [3:0]         staying;
    logic [3:0]         grant_next;
    logic [1:0]         last;              // bank granted last
    logic [1:0]         last_next;
    logic               row_load;
    logic               row_clk;
    logic [BLOCK_W-1:0] west_bus;
    logic [BLOCK_W-1:0] row_bus;
    logic [INDEX_W-1:0] west_index;
    logic [INDEX_W-1:0] row_index;
    logic [BLOCK_W-1:0] data;
    logic [INDEX_W-1:0] tag;

    assign request  = flush_valid[4*r +: 4];
    assign row_load = |(grant & request);
    assign staying  = request & ~grant;
    assign flush_ready[4*r +: 4] = grant;

    assign waiting[r]      = 3'(staying[0]) + 3'(staying[1]) + 3'(staying[2]) + 3'(staying[3]);
    assign b_valid_next[r] = row_load | (b_valid[r] & ~b_take[r]);
    assign last_next       = row_load ? {grant[3] | grant[2], grant[3] | grant[1]} : last;

    // Round robin over the blocks that stay, starting after the last grant.
    always_comb begin
      grant_next = '0;
      for (int k = 3; k >= 0; k--) begin
        if (staying[2'(last_next + 2'(k) + 2'd1)]) begin
          grant_next = '0;
          grant_next[2'(last_next + 2'(k) + 2'd1)] = 1'b1;
        end
      end
    end

    always_comb begin
      west_bus   = ({BLOCK_W{grant[0]}} & flush_block[4*r])     | ({BLOCK_W{grant[1]}} & flush_block[4*r + 1]);
      west_index = ({INDEX_W{grant[0]}} & flush_index[4*r])     | ({INDEX_W{grant[1]}} & flush_index[4*r + 1]);
      row_bus    = west_bus   | ({BLOCK_W{grant[2]}} & flush_block[4*r + 2]) | ({BLOCK_W{grant[3]}} & flush_block[4*r + 3]);
      row_index  = west_index | ({INDEX_W{grant[2]}} & flush_index[4*r + 2]) | ({INDEX_W{grant[3]}} & flush_index[4*r + 3]);
    end

    nqb_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data <= row_bus;
      tag  <= row_index;
    end

    assign b_block[r] = data;
    assign b_index[r] = tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        b_valid[r] <= 1'b0;
        last       <= 2'd3;
        grant      <= '0;
      end else begin
        b_valid[r] <= b_valid_next[r];
        last       <= last_next;
        grant      <= (~b_valid_next[r] | b_take_next[r]) ? grant_next : '0;
      end
    end
  end

  // ROW CHOICE
  // When both row registers hold a block, the row with more blocks waiting
  // in its banks goes first, so that a row whose banks fill together does
  // not wait on strict turns. Ties alternate. The choice is made a cycle
  // early into flops, because it steers the 512-bit block mux.
  logic [ROWS-1:0] row_ahead;              // row had more blocks waiting
  logic [ROWS-1:0] row_ahead_next;

  assign row_ahead_next = {waiting[1] > waiting[0], waiting[0] > waiting[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_ahead <= '0;
    end else begin
      row_ahead <= row_ahead_next;
    end
  end

  // NEW BLOCK
  // Every decision below comes from flops, so the write master's ready
  // inputs reach no further back than the staging pointers.
  logic               row_last;
  logic               new_valid;
  logic               new_row;               // row chosen when both have a block
  logic               new_is_head;
  logic [BLOCK_W-1:0] new_block;
  logic [TAG_W-1:0]   new_tag;

  assign new_row     = (b_valid[0] & b_valid[1]) ? (row_ahead[1] | (~row_ahead[0] & ~row_last)) : b_valid[1];
  assign new_is_head = ~b_valid[0] & ~b_valid[1];
  assign new_valid   = b_valid[0] | b_valid[1] | head_valid;
  assign new_block   = new_is_head ? head_block : b_block[new_row];
  assign new_tag     = new_is_head ? {1'b1, 23'd0, head_number} : {1'b0, b_index[new_row]};

  // When the chosen block goes straight to the stage, the other row's block
  // can be written to the SRAM queue in the same cycle, so that both rows
  // drain and neither holds its banks' out registers.
  logic               second_write;
  logic               write_row;
  logic [BLOCK_W-1:0] write_block;
  logic [TAG_W-1:0]   write_tag;

  // QUEUE CONTROL
  logic [1:0] stage_count;
  logic       stage_write;                 // entry written next
  logic       stage_read;                  // entry offered to the master
  logic       read_pending;                // SRAM output holds an unstaged block
  logic [5:0] queue_write;
  logic [5:0] queue_read;
  logic [6:0] queue_count;
  logic       room;
  logic       stage_from_sram;
  logic       stage_from_new;
  logic [1:0] stage_count_next;
  logic       read_pending_next;
  logic       first_write;
  logic       sram_write;
  logic       sram_read;
  logic       take_new;

  assign room            = (stage_count != 2'd2);
  assign stage_from_sram = read_pending & room;
  assign stage_from_new  = new_valid & room & ~read_pending;
  assign first_write     = new_valid & ~stage_from_new & (queue_count != 7'(DEPTH));
  assign second_write    = b_valid[0] & b_valid[1] & stage_from_new & (queue_count != 7'(DEPTH));
  assign sram_write      = first_write | second_write;
  assign take_new        = stage_from_new | first_write;
  assign sram_read       = ~sram_write & (queue_count != '0) & (~read_pending | stage_from_sram);

  assign b_take[0]  = (take_new & ~new_is_head & ~new_row) | (second_write & new_row);
  assign b_take[1]  = (take_new & ~new_is_head & new_row) | (second_write & ~new_row);
  assign head_ready = take_new & new_is_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_last     <= 1'b0;
      stage_count  <= '0;
      stage_write  <= 1'b0;
      stage_read   <= 1'b0;
      read_pending <= 1'b0;
      queue_write  <= '0;
      queue_read   <= '0;
      queue_count  <= '0;
    end else begin
      if (take_new && !new_is_head) begin
        row_last <= new_row;
      end
      stage_count  <= stage_count_next;
      stage_write  <= stage_write ^ (stage_from_sram | stage_from_new);
      stage_read   <= stage_read ^ blk_take;
      read_pending <= read_pending_next;
      queue_write  <= queue_write + 6'(sram_write);
      queue_read   <= queue_read + 6'(sram_read);
      queue_count  <= queue_count + 7'(sram_write) - 7'(sram_read);
    end
  end

  // NEXT CYCLE'S TAKES
  // The rows that the queue takes in the next cycle follow from this
  // cycle's next state, which comes from flops and this cycle's decisions
  // alone.
  logic       row_last_next;
  logic       new_row_next;
  logic       space_next;
  logic       stage_next;
  logic       first_next;
  logic       second_next;

  assign row_last_next     = (take_new & ~new_is_head) ? new_row : row_last;
  assign new_row_next      = (b_valid_next[0] & b_valid_next[1]) ? (row_ahead_next[1] | (~row_ahead_next[0] & ~row_last_next))
                                                                  : b_valid_next[1];
  assign stage_count_next  = stage_count + 2'(stage_from_sram | stage_from_new) - 2'(blk_take);
  assign read_pending_next = sram_read | (read_pending & ~stage_from_sram);
  assign space_next        = (queue_count + 7'(sram_write) - 7'(sram_read)) != 7'(DEPTH);
  assign stage_next        = (stage_count_next != 2'd2) & ~read_pending_next;
  assign first_next        = stage_next | space_next;
  assign second_next       = b_valid_next[0] & b_valid_next[1] & stage_next & space_next;
  assign b_take_next[0]    = b_valid_next[0] & ((~new_row_next & first_next) | (new_row_next & second_next));
  assign b_take_next[1]    = b_valid_next[1] & ((new_row_next & first_next) | (~new_row_next & second_next));

  // SRAM QUEUE INPUT
  assign write_row   = second_write ? ~new_row : new_row;
  assign write_block = new_is_head ? head_block : b_block[write_row];
  assign write_tag   = new_is_head ? {1'b1, 23'd0, head_number} : {1'b0, b_index[write_row]};

  // QUEUE MEMORY
  logic [BLOCK_W-1:0] sram_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    nqb_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_write | sram_read),
      .we    (sram_write),
      .addr  (sram_write ? queue_write : queue_read),
      .wdata (write_block[256*h +: 256]),
      .rdata (sram_data[256*h +: 256])
    );
  end

  // Tags stay in flops because the block fills both macros. The queue is
  // written only while the write master is stalled, so each group of eight
  // entries has a clock gate that opens when one of them is written.
  localparam int TAG_GROUP  = 8;
  localparam int TAG_GROUPS = DEPTH / TAG_GROUP;

  logic [DEPTH-1:0][TAG_W-1:0] tag_memory;
  logic [TAG_W-1:0]            tag_pending;
  logic                        pending_clk;

  for (genvar g = 0; g < TAG_GROUPS; g++) begin : g_tag_group
    logic                            group_write;
    logic                            group_clk;
    logic [TAG_GROUP-1:0][TAG_W-1:0] entry;

    assign group_write = sram_write & (queue_write[5:3] == 3'(g));

    nqb_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < TAG_GROUP; i++) begin
        if (sram_write && queue_write == 6'(TAG_GROUP * g + i)) begin
          entry[i] <= write_tag;
        end
      end
    end

    assign tag_memory[TAG_GROUP * g +: TAG_GROUP] = entry;
  end

  nqb_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (sram_read),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (sram_read) begin
      tag_pending <= tag_memory[queue_read];
    end
  end

  // STAGING
  // The block address is formed as a block is staged, so that the write
  // master loads its AW slice straight from flops.
  logic [TAG_W-1:0]        stage_tag_in;
  logic [ADDR_W-7:0]       stage_addr_in;
  logic [1:0][BLOCK_W-1:0] stage_block;
  logic [1:0][ADDR_W-7:0]  stage_addr;

  assign stage_tag_in  = stage_from_sram ? tag_pending : new_tag;
  assign stage_addr_in = stage_tag_in[TAG_W-1] ? (head_base + (ADDR_W-6)'(stage_tag_in[4:0]))
                                               : (list_base + (ADDR_W-6)'(stage_tag_in[INDEX_W-1:0]));

  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic load;
    logic stage_clk;

    assign load = (stage_from_sram | stage_from_new) & (stage_write == 1'(s));

    nqb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    logic [BLOCK_W-1:0] data;
    logic [ADDR_W-7:0]  addr;

    always_ff @(posedge stage_clk) begin
      data <= stage_from_sram ? sram_data : new_block;
      if (load) begin
        addr <= stage_addr_in;
      end
    end

    assign stage_block[s] = data;
    assign stage_addr[s]  = addr;
  end

  assign blk_valid = (stage_count != '0);
  assign blk_data  = stage_block[stage_read];
  assign blk_addr  = stage_addr[stage_read];

  assign idle = ~|b_valid & ~blk_valid & ~read_pending & (queue_count == '0);

endmodule
