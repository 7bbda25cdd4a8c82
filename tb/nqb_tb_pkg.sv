// Register map, stimulus and the list checker of the Newquay-BIN testbench.
package nqb_tb_pkg;
  import nqb_ref_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_LIST_BASE_LO    = 12'h014;
  localparam logic [11:0] REG_LIST_BASE_HI    = 12'h018;
  localparam logic [11:0] REG_LIST_LIMIT      = 12'h01C;
  localparam logic [11:0] REG_HEAD_BASE_LO    = 12'h020;
  localparam logic [11:0] REG_HEAD_BASE_HI    = 12'h024;
  localparam logic [11:0] REG_SCREEN          = 12'h028;
  localparam logic [11:0] REG_BLOCKS_USED     = 12'h02C;
  localparam logic [11:0] REG_ENTRIES_DROPPED = 12'h030;
  localparam logic [11:0] REG_PRIMS_DISCARDED = 12'h034;
  localparam logic [11:0] REG_ERROR_ADDR_LO   = 12'h038;
  localparam logic [11:0] REG_ERROR_ADDR_HI   = 12'h03C;

  localparam logic [23:0] ID_FIXED = 24'h4E5102;   // ID bits 31:8, the mark and version 0x02

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int IRQ_DONE     = 0;
  localparam int IRQ_OVERFLOW = 1;
  localparam int IRQ_ERROR    = 2;
  localparam int IRQ_ABORTED  = 3;
  localparam int IRQ_REFUSED  = 4;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_OVERFLOW   = 2;
  localparam int STATUS_ERROR      = 3;

  localparam int MACRO_TILES = 512;
  localparam int HEAD_BLOCKS = 32;

  // ERROR REPORTING
  int error_count = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 40)
      $display("[%0t] ERROR %s", $time, text);
    if (error_count == 40)
      $display("[%0t] further errors are counted but not printed", $time);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so the stimulus does not change when a
  // simulator reseeds its own.
  class random_source;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // 0 to limit - 1
    function int unsigned below(input int unsigned limit);
      if (limit == 0)
        return 0;
      return int'((next() >> 16) % limit);
    endfunction

    function int range(input int low, input int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // BUS RECORDS
  typedef struct {
    logic [39:0]  addr;
    logic [511:0] data;
    logic [1:0]   resp;
    longint       aw_cycle;
    longint       w_cycle;
  } write_t;

  typedef struct {
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] blocks_used;
    logic [31:0] entries_dropped;
    logic [31:0] prims_discarded;
    logic [31:0] error_addr_lo;
    logic [31:0] error_addr_hi;
    bit          valid;                      // read before another frame started
  } results_t;

  // FRAME
  class frame;
    string        name;
    logic [39:0]  list_base;
    int unsigned  list_limit;
    logic [39:0]  head_base;
    int unsigned  width;
    int unsigned  height;
    logic [255:0] prims[$];

    // Model results
    bit [95:0]    lists[MACRO_TILES][$];
    int unsigned  hit_count[$];              // entries made by each primitive
    int unsigned  made;
    int unsigned  discarded;
    longint       blocks_needed;

    // Expected error capture, filled by the bus model
    bit           expect_error;
    logic [39:0]  error_addr;
    logic [1:0]   error_resp;

    function new(input string frame_name);
      name = frame_name;
      list_base = 40'h00_1000_0000;
      list_limit = 28'h100000;
      head_base = 40'h00_0800_0000;
      width = 4096;
      height = 2048;
      expect_error = 0;
    endfunction

    function void add(input logic [255:0] prim);
      prims.push_back(prim);
    endfunction

    function void predict();
      ref_hit_t hits[$];
      bit discard;

      foreach (lists[mt])
        lists[mt].delete();
      hit_count.delete();
      made = 0;
      discarded = 0;
      foreach (prims[p]) begin
        bin_primitive(prims[p], width, height, discard, hits);
        if (discard)
          discarded++;
        hit_count.push_back(hits.size());
        foreach (hits[h])
          lists[hits[h].mt].push_back({hits[h].mask, prims[p][31:0]});
        made += hits.size();
      end
      blocks_needed = 0;
      foreach (lists[mt])
        if (lists[mt].size() > 0)
          blocks_needed += lists[mt].size() / 5 + 1;
    endfunction

    function bit overflows();
      return blocks_needed > longint'(list_limit);
    endfunction

    function bit in_list_region(input logic [39:0] addr);
      return addr >= list_base && addr < list_base + 64 * longint'(list_limit);
    endfunction

    function bit in_head_region(input logic [39:0] addr);
      return addr >= head_base && addr < head_base + 64 * HEAD_BLOCKS;
    endfunction

    // LIST CHECK
    // Walks every list from its head word through the written blocks and
    // compares the entries with the model, then the block count, the drop
    // count and the status against the Overflow rules.
    function int check(ref write_t writes[$], input int first, input int stop,
                       input results_t results);
      logic [511:0] list_blocks[int unsigned];
      int           list_writes[int unsigned];
      logic [511:0] head_blocks[int];
      int           head_writes[int];
      bit           visited[int unsigned];
      int           errors_before = error_count;
      longint       written_entries = 0;
      bit           overflow = overflows();
      int unsigned  blocks_used = results.blocks_used;
      string        note;

      // Sort the frame's writes
      for (int w = first; w < stop; w++) begin
        logic [39:0] addr = writes[w].addr;
        if (addr[5:0] != 0)
          fail($sformatf("%s: write address %h is not 64-byte aligned", name, addr));
        else if (in_head_region(addr)) begin
          int k = int'((addr - head_base) >> 6);
          head_writes[k] = head_writes.exists(k) ? head_writes[k] + 1 : 1;
          head_blocks[k] = writes[w].data;
        end
        else if (in_list_region(addr)) begin
          int unsigned index = int'((addr - list_base) >> 6);
          list_writes[index] = list_writes.exists(index) ? list_writes[index] + 1 : 1;
          list_blocks[index] = writes[w].data;
        end
        else
          fail($sformatf("%s: write to %h lies outside the list region and the head table", name, addr));
      end

      foreach (list_writes[index])
        if (list_writes[index] != 1)
          fail($sformatf("%s: list block %0d written %0d times", name, index, list_writes[index]));
      for (int k = 0; k < HEAD_BLOCKS; k++)
        if (!head_writes.exists(k))
          fail($sformatf("%s: head block %0d was not written", name, k));
        else if (head_writes[k] != 1)
          fail($sformatf("%s: head block %0d written %0d times", name, k, head_writes[k]));

      // Walk each list
      for (int mt = 0; mt < MACRO_TILES; mt++) begin
        logic [31:0]  word = head_blocks.exists(mt / 16) ? head_blocks[mt / 16][32 * (mt % 16) +: 32] : '0;
        int unsigned  expected = lists[mt].size();
        int unsigned  position = 0;
        int unsigned  index;
        int unsigned  steps = 0;
        bit           closed_full = 0;

        if (!word[31]) begin
          if (word != 0)
            fail($sformatf("%s: macro-tile %0d head word %h has data without its valid bit", name, mt, word));
          if (expected > 0 && !overflow)
            fail($sformatf("%s: macro-tile %0d has no list, model gives %0d entries", name, mt, expected));
          continue;
        end
        if (word[30:28] != 0)
          fail($sformatf("%s: macro-tile %0d head word %h has bits 30:28 set", name, mt, word));
        if (expected == 0) begin
          fail($sformatf("%s: macro-tile %0d has a list (head %h), model gives no entries", name, mt, word));
          continue;
        end

        index = word[27:0];
        forever begin
          logic [511:0] block;
          int unsigned  count;
          int unsigned  next;
          bit           last;

          if (index >= list_limit) begin
            fail($sformatf("%s: macro-tile %0d links to index %0d, limit %0d", name, mt, index, list_limit));
            break;
          end
          if (!list_blocks.exists(index)) begin
            fail($sformatf("%s: macro-tile %0d links to block %0d, which was not written", name, mt, index));
            break;
          end
          if (visited.exists(index)) begin
            fail($sformatf("%s: macro-tile %0d reaches block %0d, already in a list", name, mt, index));
            break;
          end
          visited[index] = 1;
          steps++;
          block = list_blocks[index];
          next = block[507:480];
          count = block[510:508];
          last = block[511];
          if (count > 5) begin
            fail($sformatf("%s: macro-tile %0d block %0d has count %0d", name, mt, index, count));
            break;
          end
          for (int k = 0; k < 5; k++) begin
            bit [95:0] slot = block[96 * k +: 96];
            if (k >= count) begin
              if (slot != 0)
                fail($sformatf("%s: macro-tile %0d block %0d slot %0d beyond count %0d is %h", name, mt,
                               index, k, count, slot));
            end
            else if (position + k >= expected)
              fail($sformatf("%s: macro-tile %0d block %0d slot %0d holds %h beyond the model's %0d entries",
                             name, mt, index, k, slot, expected));
            else if (slot != lists[mt][position + k])
              fail($sformatf("%s: macro-tile %0d entry %0d (block %0d slot %0d) is %h, model %h", name, mt,
                             position + k, index, k, slot, lists[mt][position + k]));
          end
          position += count;
          if (last) begin
            if (next != index)
              fail($sformatf("%s: macro-tile %0d last block %0d links to %0d", name, mt, index, next));
            closed_full = (count == 5);
            break;
          end
          if (count != 5)
            fail($sformatf("%s: macro-tile %0d block %0d is not last and has count %0d", name, mt, index, count));
          index = next;
          if (steps > list_limit)
            break;
        end

        // A list that ends in a full last block was closed by overflow
        if (closed_full) begin
          if (!overflow)
            fail($sformatf("%s: macro-tile %0d list closed full after %0d entries without overflow", name, mt,
                           position));
        end
        else if (position != expected)
          fail($sformatf("%s: macro-tile %0d list holds %0d entries, model %0d", name, mt, position, expected));
        written_entries += position;
      end

      // Blocks and counters
      foreach (list_writes[index])
        if (!visited.exists(index))
          fail($sformatf("%s: list block %0d was written but is in no list", name, index));
      if (visited.size() != list_writes.size())
        fail($sformatf("%s: %0d list blocks written, %0d reached from heads", name, list_writes.size(),
                       visited.size()));
      if (!results.valid)
        blocks_used = list_writes.size();
      if (blocks_used != list_writes.size())
        fail($sformatf("%s: BLOCKS_USED %0d, blocks written %0d", name, blocks_used, list_writes.size()));
      foreach (list_writes[index])
        if (index >= blocks_used)
          fail($sformatf("%s: block index %0d at or above BLOCKS_USED %0d", name, index, blocks_used));
      if (results.valid && results.prims_discarded != discarded)
        fail($sformatf("%s: PRIMS_DISCARDED %0d, model %0d", name, results.prims_discarded, discarded));

      if (overflow) begin
        if (blocks_used != list_limit)
          fail($sformatf("%s: overflow frame used %0d blocks, limit %0d", name, blocks_used, list_limit));
        if (results.valid && written_entries + longint'(results.entries_dropped) != longint'(made))
          fail($sformatf("%s: %0d entries written + %0d dropped, model made %0d", name, written_entries,
                         results.entries_dropped, made));
        if (results.valid && (!results.status[STATUS_OVERFLOW] || !results.irq_status[IRQ_OVERFLOW]))
          fail($sformatf("%s: overflow frame shows STATUS %h IRQ_STATUS %h", name, results.status,
                         results.irq_status));
      end
      else begin
        if (written_entries != made)
          fail($sformatf("%s: %0d entries written, model made %0d", name, written_entries, made));
        if (results.valid && results.entries_dropped != 0)
          fail($sformatf("%s: ENTRIES_DROPPED %0d without overflow", name, results.entries_dropped));
        if (results.valid && (results.status[STATUS_OVERFLOW] || results.irq_status[IRQ_OVERFLOW]))
          fail($sformatf("%s: OVERFLOW set (STATUS %h IRQ_STATUS %h) with %0d of %0d blocks needed", name,
                         results.status, results.irq_status, blocks_needed, list_limit));
      end

      if (!results.valid) begin
        $display("[%0t] %s: registers not checked, the next frame had started", $time, name);
        return error_count - errors_before;
      end

      // Write errors
      if (expect_error) begin
        if (!results.status[STATUS_ERROR] || !results.irq_status[IRQ_ERROR])
          fail($sformatf("%s: error response given, STATUS %h IRQ_STATUS %h", name, results.status,
                         results.irq_status));
        if (results.error_addr_lo != error_addr[31:0] || results.error_addr_hi != {22'd0, error_resp,
                                                                                    error_addr[39:32]})
          fail($sformatf("%s: ERROR_ADDR %h_%h, expected first failing write %h with response %0d", name,
                         results.error_addr_hi, results.error_addr_lo, error_addr, error_resp));
      end
      else if (results.status[STATUS_ERROR] || results.irq_status[IRQ_ERROR])
        fail($sformatf("%s: ERROR set without an error response (STATUS %h IRQ_STATUS %h)", name,
                       results.status, results.irq_status));

      if (!results.irq_status[IRQ_DONE] || results.irq_status[IRQ_ABORTED])
        fail($sformatf("%s: IRQ_STATUS %h at the end of the frame", name, results.irq_status));
      if (results.status[STATUS_BUSY] || results.status[STATUS_CORE_RESET])
        fail($sformatf("%s: STATUS %h after DONE", name, results.status));

      note = expect_error ? ", with write errors" : "";
      $display("[%0t] %s: %0d primitives, %0d discarded, %0d entries made, %0d written, %0d list blocks, %0d dropped%s",
               $time, name, prims.size(), discarded, made, written_entries, list_writes.size(),
               results.entries_dropped, note);
      return error_count - errors_before;
    endfunction
  endclass

endpackage
