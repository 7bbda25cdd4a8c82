// Tests of the Newquay-BIN testbench, each selected by +test=NAME.
package nqb_tests_pkg;
  import nqb_ref_pkg::*;
  import nqb_tb_pkg::*;
  import nqb_bus_pkg::*;

  class bench;
    virtual nqb_tb_if bus;
    prim_source       prim;
    memory_model      memory;
    register_master   regs;
    random_source     random;
    real              period_ns;
    int               lanes = 4;
    int               region = 1;            // next free address region
    logic [3:0]       irq_enable = 0;        // last value written to IRQ_ENABLE
    int               frame_mark = 0;        // first log entry of the running frame
    longint           prim_mark = 0;         // primitives accepted before the running frame
    int               done_mark = 0;         // log size when DONE was seen
    longint           irq_rise_cycle = 0;

    function new(virtual nqb_tb_if tb_bus, input int unsigned seed, input real period);
      bus = tb_bus;
      period_ns = period;
      random = new(seed);
      prim = new(bus, seed * 7 + 3);
      memory = new(bus, seed * 3 + 1);
      regs = new(bus, seed * 5 + 2);
    endfunction

    // INTERRUPT AND COMPLETION
    // With only DONE enabled, irq rises exactly at completion, so every write
    // must have had its response by then.
    task watch_irq();
      logic last = 0;
      forever begin
        @(posedge bus.reg_clk);
        if (bus.reg_rst_n && regs.settled() && bus.core_rst_n && memory.settled()) begin
          if ($isunknown(bus.irq))
            fail("irq unknown");
          if (bus.irq && !last && irq_enable == 4'b0001 && !memory.idle())
            fail($sformatf("DONE raised with %0d writes outstanding", memory.outstanding));
          if (bus.irq && !last)
            irq_rise_cycle = bus.core_cycle;
        end
        last = bus.irq;
      end
    endtask

    // REGISTER ACCESS
    task reg_write(input logic [11:0] addr, input logic [31:0] data,
                             input logic [1:0] expected = RESP_OKAY);
      logic [1:0] resp;
      regs.write(addr, data, resp);
      if (regs.write_aborted)
        fail($sformatf("register write %h stopped by a reset", addr));
      else if (resp !== expected)
        fail($sformatf("register write %h = %h: response %b, expected %b", addr, data, resp, expected));
      if (addr == REG_IRQ_ENABLE && resp === RESP_OKAY)
        irq_enable = data[3:0];
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data,
                            input logic [1:0] expected = RESP_OKAY);
      logic [1:0] resp;
      regs.read(addr, data, resp);
      if (regs.read_aborted)
        fail($sformatf("register read %h stopped by a reset", addr));
      else if (resp !== expected)
        fail($sformatf("register read %h: response %b, expected %b", addr, resp, expected));
      else if ($isunknown(data))
        fail($sformatf("register read %h returned %h", addr, data));
    endtask

    task reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    endtask

    task read_results(output results_t results);
      reg_read(REG_STATUS, results.status);
      reg_read(REG_IRQ_STATUS, results.irq_status);
      reg_read(REG_BLOCKS_USED, results.blocks_used);
      reg_read(REG_ENTRIES_DROPPED, results.entries_dropped);
      reg_read(REG_PRIMS_DISCARDED, results.prims_discarded);
      reg_read(REG_ERROR_ADDR_LO, results.error_addr_lo);
      reg_read(REG_ERROR_ADDR_HI, results.error_addr_hi);
      results.valid = 1;
    endtask

    // RESETS
    task reset_both(input int core_cycles, input int reg_cycles);
      @(posedge bus.reg_clk);
      bus.core_rst_n <= 0;
      bus.reg_rst_n <= 0;
      prim.withdraw();
      fork
        begin
          repeat (core_cycles) @(posedge bus.core_clk);
          bus.core_rst_n <= 1;
        end
        begin
          repeat (reg_cycles) @(posedge bus.reg_clk);
          bus.reg_rst_n <= 1;
        end
      join
      irq_enable = 0;
      repeat (4) @(posedge bus.reg_clk);
      prim.resume();
    endtask

    // Asserted at the next core edge for exactly the given number of cycles.
    // The stream is reset with the core: a given frame's primitives replace
    // the queued ones and are offered in the first cycle after the reset.
    task core_reset(input int cycles, input bit offer_at_release = 1, input frame next = null);
      @(posedge bus.core_clk);
      bus.core_rst_n <= 0;
      prim.withdraw();

      // The queue changes one edge later, after the last handshake before the reset
      @(posedge bus.core_clk);
      if (next != null) begin
        prim.flush();
        foreach (next.prims[p])
          prim.push(next.prims[p]);
      end
      repeat (cycles - 1) @(posedge bus.core_clk);
      bus.core_rst_n <= 1;
      if (offer_at_release)
        prim.resume();
    endtask

    task reg_reset(input int cycles);
      @(posedge bus.reg_clk);
      bus.reg_rst_n <= 0;
      repeat (cycles) @(posedge bus.reg_clk);
      bus.reg_rst_n <= 1;
      irq_enable = 0;
    endtask

    // FRAMES
    function frame new_frame(input string name);
      frame f = new(name);
      logic [39:0] base = 40'(region) << 33;
      region = (region % 120) + 1;
      f.list_base = base + (40'(random.below(1 << 16)) << 6);
      f.head_base = base + 40'h1_8000_0000 + (40'(random.below(1 << 16)) << 6);

      // Some list regions cross bit 32 of the address after a few hundred blocks
      if (random.chance(30))
        f.list_base = base + 40'h0_FFFF_0000 + (40'(random.below(1 << 8)) << 6);
      return f;
    endfunction

    task configure(input frame f);
      reg_write(REG_LIST_BASE_LO, f.list_base[31:0]);
      reg_write(REG_LIST_BASE_HI, 32'(f.list_base[39:32]));
      reg_write(REG_LIST_LIMIT, f.list_limit);
      reg_write(REG_HEAD_BASE_LO, f.head_base[31:0]);
      reg_write(REG_HEAD_BASE_HI, 32'(f.head_base[39:32]));
      reg_write(REG_SCREEN, {3'd0, f.height[12:0], 3'd0, f.width[12:0]});
    endtask

    task push_frame(input frame f);
      foreach (f.prims[p])
        prim.push(f.prims[p]);
      prim.push(make_eof());
    endtask

    task start_frame(input frame f);
      frame_mark = memory.log.size();
      reg_write(REG_CTRL, 32'h1);
    endtask

    // Waits for DONE through irq; other events are masked once seen.
    task wait_done(input string name, input longint timeout_cycles);
      logic [31:0] status;
      logic [3:0]  enable = irq_enable;
      longint      start = bus.core_cycle;

      if (enable[IRQ_DONE] == 0)
        reg_write(REG_IRQ_ENABLE, {28'd0, enable | 4'b0001});
      forever begin
        while (bus.irq !== 1'b1 && bus.core_cycle - start < timeout_cycles)
          @(posedge bus.reg_clk);
        if (bus.irq !== 1'b1) begin
          fail($sformatf("%s: no DONE within %0d core cycles; %0d primitives accepted, %0d waiting, %0d writes, %0d outstanding",
                         name, timeout_cycles, prim.accepted, prim.items.size(), memory.log.size(),
                         memory.outstanding));
          break;
        end
        reg_read(REG_IRQ_STATUS, status);
        if ((status[3:0] & irq_enable) == 0)
          fail($sformatf("%s: irq high with IRQ_STATUS %h and IRQ_ENABLE %h", name, status, irq_enable));
        if (status[IRQ_DONE])
          break;
        reg_write(REG_IRQ_ENABLE, {28'd0, irq_enable & ~status[3:0] | 4'b0001});
      end
      done_mark = memory.log.size();
      if (!memory.idle())
        fail($sformatf("%s: DONE with %0d writes outstanding", name, memory.outstanding));
      if (irq_enable != enable)
        reg_write(REG_IRQ_ENABLE, {28'd0, enable});
    endtask

    // Counters of a running frame never fall
    task poll_counters(input int reads);
      logic [31:0] blocks = 0;
      logic [31:0] discarded = 0;
      logic [31:0] value;

      for (int k = 0; k < reads; k++) begin
        reg_read(REG_BLOCKS_USED, value);
        if (value < blocks)
          fail($sformatf("BLOCKS_USED fell from %0d to %0d during a frame", blocks, value));
        blocks = value;
        reg_read(REG_PRIMS_DISCARDED, value);
        if (value < discarded)
          fail($sformatf("PRIMS_DISCARDED fell from %0d to %0d during a frame", discarded, value));
        discarded = value;
      end
    endtask

    // Checks the frame whose writes lie between frame_mark and done_mark.
    task check_frame(input frame f, input bit clear = 1, input bit registers = 1);
      results_t results;
      logic [31:0] status;

      f.expect_error = 0;
      for (int w = frame_mark; w < done_mark; w++)
        if (memory.log[w].resp != RESP_OKAY) begin
          f.expect_error = 1;
          f.error_addr = memory.log[w].addr;
          f.error_resp = memory.log[w].resp;
          break;
        end
      if (registers)
        read_results(results);
      else
        results = '{valid: 0, default: 0};
      void'(f.check(memory.log, frame_mark, done_mark, results));

      if (clear) begin
        reg_write(REG_IRQ_STATUS, 32'hF);
        repeat (3) @(posedge bus.reg_clk);
        reg_read(REG_IRQ_STATUS, status);
        if (status != 0)
          fail($sformatf("%s: IRQ_STATUS %h after clearing", f.name, status));
        if (bus.irq !== 1'b0)
          fail($sformatf("%s: irq %b after IRQ_STATUS was cleared", f.name, bus.irq));
      end
    endtask

    task run_frame(input frame f, input longint timeout_cycles = 200000);
      f.predict();
      configure(f);
      start_frame(f);
      push_frame(f);
      wait_done(f.name, timeout_cycles);
      check_frame(f);
    endtask

    // STIMULUS
    function int raw(input int pixels);
      return pixels * 256 + int'(random.below(256));
    endfunction

    // A triangle that covers exactly the workload footprint at (mx, my)
    function logic [255:0] footprint_prim(input int id, input int mx, input int my);
      int x = 128 * mx;
      int y = 128 * my;
      int jx = int'(random.below(12 * 256));
      int jy = int'(random.below(12 * 256));
      int v[6];

      case (lanes)
        2: v = '{(x + 68) * 256 - jx, (y + 20) * 256 + jy, (x + 188) * 256, (y + 30) * 256,
                 (x + 123) * 256, (y + 100) * 256 + jx};
        3: v = '{(x + 68) * 256 + jx, (y + 68) * 256 + jy, (x + 178) * 256, (y + 77) * 256,
                 (x + 77) * 256, (y + 178) * 256};
        4: v = '{(x + 68) * 256 + jx, (y + 78) * 256 + jy, (x + 183) * 256 - jy, (y + 108) * 256,
                 (x + 118) * 256, (y + 188) * 256 - jx};
        default: v = '{(x + 20) * 256 + jx, (y + 20) * 256 + jy, (x + 360) * 256 - jx, (y + 20) * 256,
                       (x + 20) * 256, (y + 236) * 256 - jy};
      endcase
      if (id % 2 == 1)
        return make_prim(id, v[0], v[1], v[4], v[5], v[2], v[3]);
      return make_prim(id, v[0], v[1], v[2], v[3], v[4], v[5]);
    endfunction

    // Footprint origins in raster order over the whole screen
    function void footprint_origin(input int number, output int mx, output int my);
      int step_x = (lanes == 5) ? 4 : 2;
      int step_y = (lanes == 2) ? 1 : 2;
      int across = 32 / step_x;
      int down = 16 / step_y;
      int k = number % (across * down);
      mx = (k % across) * step_x;
      my = (k / across) * step_y;
    endfunction

    function void add_workload(input frame f, input int count, input int first_id);
      for (int p = 0; p < count; p++) begin
        int mx;
        int my;
        footprint_origin(p / 32, mx, my);
        f.add(footprint_prim(first_id + p, mx, my));
      end
    endfunction

    // A small triangle inside macro-tile (mx, my)
    function logic [255:0] tile_prim(input int id, input int mx, input int my);
      int x = 128 * mx + 8 + int'(random.below(60));
      int y = 128 * my + 8 + int'(random.below(60));
      return make_prim(id, raw(x), raw(y), raw(x + 10 + int'(random.below(48))), raw(y + int'(random.below(20))),
                       raw(x + int'(random.below(20))), raw(y + 12 + int'(random.below(46))));
    endfunction

    // Mixed sizes, off-screen, degenerate, out-of-range and full-screen triangles
    function logic [255:0] random_prim(input int id, input int width, input int height);
      int kind = int'(random.below(100));
      int cx = random.range(-100, width + 100);
      int cy = random.range(-100, height + 100);
      int size;
      int v[6];

      if (kind < 40)
        size = random.range(2, 70);
      else if (kind < 62)
        size = random.range(70, 500);
      else if (kind < 66)
        size = random.range(500, 5000);
      else
        size = random.range(4, 200);
      for (int k = 0; k < 3; k++) begin
        v[2 * k] = raw(cx + random.range(-size, size));
        v[2 * k + 1] = raw(cy + random.range(-size, size));
      end
      if (kind >= 66 && kind < 69) begin
        // Covers the whole screen
        v = '{-7000 * 256, -7000 * 256, 8000 * 256, -6000 * 256, -6000 * 256, 8100 * 256};
      end
      else if (kind >= 69 && kind < 76) begin
        // Off the screen on one side
        case (random.below(4))
          0: for (int k = 0; k < 3; k++) v[2 * k] = raw(random.range(-3000, -2));
          1: for (int k = 0; k < 3; k++) v[2 * k + 1] = raw(random.range(-3000, -2));
          2: for (int k = 0; k < 3; k++) v[2 * k] = raw(random.range(4100, 8000));
          default: for (int k = 0; k < 3; k++) v[2 * k + 1] = raw(random.range(2050, 8000));
        endcase
      end
      else if (kind >= 76 && kind < 83) begin
        // Zero area: a repeated vertex or three points on a line
        if (random.chance(50)) begin
          v[4] = v[0];
          v[5] = v[1];
        end
        else begin
          v[4] = 2 * v[2] - v[0];
          v[5] = 2 * v[3] - v[1];
        end
      end
      else if (kind >= 83 && kind < 89) begin
        // One coordinate outside the accepted range
        int which = int'(random.below(6));
        v[which] = random.chance(50) ? random.range(2097152, 8388607) : random.range(-8388608, -2097153);
      end
      return make_prim(id, v[0], v[1], v[2], v[3], v[4], v[5]);
    endfunction

    // THROUGHPUT
    // Entries are counted from the count fields of the list blocks whose W beat
    // falls in the window. Entries held in tail lines are written only when a
    // block fills, so the change in tail occupancy across the window, taken from
    // the model, is added back; otherwise a window that starts and ends at
    // different fill levels biases the rate by up to 6%.
    function longint tail_occupancy(input frame f, input longint last_cycle);
      int unsigned received[MACRO_TILES];
      longint total = 0;
      ref_hit_t hits[$];
      bit discard;

      foreach (received[mt])
        received[mt] = 0;
      for (int p = 0; p < f.prims.size(); p++) begin
        if (prim.accepted_cycles[prim_mark + p] > last_cycle)
          break;
        bin_primitive(f.prims[p], f.width, f.height, discard, hits);
        foreach (hits[h])
          received[hits[h].mt]++;
      end
      foreach (received[mt])
        total += received[mt] % 5;
      return total;
    endfunction

    task measure(input frame f, input longint from_cycle, input longint to_cycle, input bit figures,
                           output real prims_rate, output real entries_rate);
      longint prims = 0;
      longint entries = 0;
      longint correction;
      longint span = to_cycle - from_cycle;

      for (int p = 0; p < f.prims.size(); p++) begin
        longint when = prim.accepted_cycles[prim_mark + p];
        if (when >= from_cycle && when < to_cycle)
          prims++;
      end
      for (int w = frame_mark; w < done_mark; w++)
        if (f.in_list_region(memory.log[w].addr) && memory.log[w].w_cycle >= from_cycle &&
            memory.log[w].w_cycle < to_cycle)
          entries += memory.log[w].data[510:508];
      correction = tail_occupancy(f, to_cycle) - tail_occupancy(f, from_cycle);
      prims_rate = 1000.0 * prims / span;
      entries_rate = 1000.0 * (entries + correction) / span;
      $display("[%0t] window of %0d core cycles (%0d to %0d): %0d primitives, %0d entries in written blocks, tail change %0d",
               $time, span, from_cycle, to_cycle, prims, entries, correction);
      if (figures) begin
        $display("FIGURE prims_per_kcycle %0.1f", prims_rate);
        $display("FIGURE entries_per_kcycle %0.1f", entries_rate);
        $display("FIGURE lanes %0d", lanes);
      end
    endtask

    // START AND ID
    task read_id();
      logic [31:0] id;
      reg_read(REG_ID, id);
      if (id[31:8] !== 24'h4E5101)
        fail($sformatf("ID reads %h", id));
      lanes = id[7:0];
      if (lanes < 2 || lanes > 5) begin
        fail($sformatf("ID gives %0d lanes", lanes));
        lanes = 4;
      end
    endtask

    task open_run(input int core_cycles = 24, input int reg_cycles = 12);
      reset_both(core_cycles, reg_cycles);
      read_id();
      reg_write(REG_IRQ_ENABLE, 32'h1);
    endtask

    // TEST: WORKLOAD
    task test_workload();
      frame f;
      real prims_rate;
      real entries_rate;
      longint first;
      longint last;
      longint started;

      open_run();
      // About 90,000 entries at any lane count need some 18,000 blocks, so
      // block indices pass bit 14 in every bank
      f = new_frame("workload");
      f.list_limit = 1 << 20;
      add_workload(f, 90112 / lanes, 1);
      f.predict();
      if (f.blocks_needed < 17408)
        fail($sformatf("workload needs only %0d blocks", f.blocks_needed));
      foreach (f.hit_count[p])
        if (f.hit_count[p] != lanes) begin
          fail($sformatf("workload primitive %0d touches %0d macro-tiles, not %0d", p, f.hit_count[p], lanes));
          break;
        end
      configure(f);
      prim_mark = prim.accepted;
      started = bus.core_cycle;
      start_frame(f);
      push_frame(f);
      wait_done(f.name, 200000);
      $display("FIGURE cycles %0d", bus.core_cycle - started);
      check_frame(f);

      first = prim.accepted_cycles[prim_mark];
      last = prim.accepted_cycles[prim_mark + f.prims.size()];
      $display("FIGURE window_start_ns %0.1f", (first + 1024) * period_ns);
      $display("FIGURE window_end_ns %0.1f", (last - 1024) * period_ns);
      if (last - first - 2048 < 8192)
        fail($sformatf("workload stream lasted %0d cycles, too short for the window", last - first));
      measure(f, first + 1024, last - 1024, 1, prims_rate, entries_rate);
    endtask

    // TEST: RANDOM FRAMES
    task test_random();
      frame frames[$];
      int count = 8;

      open_run();
      memory.set_pressure(random.range(40, 90), random.range(40, 90), 0, random.range(5, 40));
      regs.gap_percent = 30;
      prim.gap_percent = 30;
      prim.gap_max = 4;

      for (int k = 0; k < count; k++) begin
        frame f = new_frame($sformatf("random frame %0d", k));
        int prims = random.range(100, 500);
        int mode = (k == 1) ? 0 : int'(random.below(10));
        f.width = (mode == 0) ? random.range(4097, 8191) : random.range(1, 4096);
        f.height = (mode == 0) ? random.range(2049, 8191) : random.range(1, 2048);
        for (int p = 0; p < prims; p++)
          f.add(random_prim(k * 100000 + p, f.width, f.height));
        f.predict();
        f.list_limit = (k == 3 || k == 6) ? int'(f.blocks_needed * 2 / 3) + 1 : int'(f.blocks_needed) + random.range(0, 200);
        frames.push_back(f);
      end

      // Each frame's registers are written while the previous one runs, and its
      // primitives wait on the stream behind the previous end-of-frame token.
      configure(frames[0]);
      prim_mark = prim.accepted;
      start_frame(frames[0]);
      push_frame(frames[0]);
      for (int k = 0; k < count; k++) begin
        if (k + 1 < count) begin
          configure(frames[k + 1]);
          push_frame(frames[k + 1]);
        end
        poll_counters(6);
        wait_done(frames[k].name, 200000);
        check_frame(frames[k]);
        if (k + 1 < count)
          start_frame(frames[k + 1]);
      end
    endtask

    // TEST: BACK-PRESSURE RECOVERY
    task test_recovery();
      frame f;
      real prims_rate;
      real entries_rate;
      longint released;
      longint last;

      open_run();
      f = new_frame("recovery");
      add_workload(f, 9216, 1);
      f.predict();
      configure(f);
      memory.set_pressure(12, 15, 0, 8);
      prim_mark = prim.accepted;
      start_frame(f);
      push_frame(f);
      repeat (3000) @(posedge bus.core_clk);
      memory.set_pressure(100, 100, 0, 0);
      released = bus.core_cycle;
      $display("[%0t] %0d primitives accepted in 3000 cycles of back-pressure", $time, prim.accepted - prim_mark);
      if (prim.accepted - prim_mark > f.prims.size() / 2)
        fail("back-pressure let more than half the stream through");
      wait_done(f.name, 200000);
      check_frame(f);
      last = prim.accepted_cycles[prim_mark + f.prims.size()];
      measure(f, released + 1024, last - 1024, 0, prims_rate, entries_rate);
      if (last - released - 2048 < 4096)
        fail($sformatf("recovery window of %0d cycles is too short", last - released - 2048));
      if (prims_rate < 950.0 || entries_rate < 950.0 * lanes)
        fail($sformatf("after back-pressure the rate is %0.1f primitives and %0.1f entries a kcycle",
                       prims_rate, entries_rate));
    endtask

    // TEST: LINE-CHANGING STREAMS
    // Macro-tiles that pass the first level, or -1 for a primitive that
    // setup drops (discarded or off the screen)
    function int first_level_count(input logic [255:0] item, input int unsigned width, input int unsigned height);
      ref_setup_t setup;
      int count = 0;

      setup_primitive(item, width, height, setup);
      if (setup.out_of_range || setup.zero_area || setup.mx_lo > setup.mx_hi || setup.my_lo > setup.my_hi)
        return -1;
      for (int my = setup.my_lo; my <= setup.my_hi; my++)
        for (int mx = setup.mx_lo; mx <= setup.mx_hi; mx++) begin
          bit passes = 1;
          for (int e = 0; e < 3; e++)
            if (!macro_tile_passes(setup.edges[e], origin_value(setup.edges[e], mx, my)))
              passes = 0;
          count += passes;
        end
      return count;
    endfunction

    // A triangle beyond the top-left corner. Its box meets macro-tile (0,0),
    // which it misses, so it reaches the walker and covers no macro-tile.
    function logic [255:0] empty_prim(input int id);
      int jx = int'(random.below(40 * 256));
      int jy = int'(random.below(40 * 256));
      return make_prim(id, -200 * 256 - jx, 50 * 256, 50 * 256, -200 * 256 - jy, -200 * 256, -200 * 256);
    endfunction

    // Footprints keep the banks of origin (0,0) and move to the next of their
    // 64 lines after every per_line of them. With empty_after set, an empty
    // primitive follows every empty_after footprints.
    function void add_line_stream(input frame f, input int count, input int per_line, input int empty_after);
      int placed = 0;

      for (int p = 0; p < count; p++) begin
        int line = (placed / per_line) % 64;

        if (empty_after > 0 && p % (empty_after + 1) == empty_after)
          f.add(empty_prim(p));
        else begin
          f.add(footprint_prim(p, 4 * (line % 8), 2 * (line / 8)));
          placed++;
        end
      end
    endfunction

    function frame line_frame(input int count, input int per_line, input int empty_after);
      frame f = new_frame($sformatf("new line every %0d footprints", per_line));

      if (empty_after > 0)
        f.name = $sformatf("%s, an empty primitive after every %0d", f.name, empty_after);
      add_line_stream(f, count, per_line, empty_after);
      f.predict();
      foreach (f.prims[p]) begin
        int passing = first_level_count(f.prims[p], f.width, f.height);
        bit is_empty = empty_after > 0 && p % (empty_after + 1) == empty_after;

        if (is_empty && (passing != 0 || f.hit_count[p] != 0))
          fail($sformatf("%s: empty primitive %0d passes %0d macro-tiles at the first level", f.name, p, passing));
        if (!is_empty && f.hit_count[p] != lanes)
          fail($sformatf("%s: primitive %0d touches %0d macro-tiles, not %0d", f.name, p, f.hit_count[p], lanes));
      end
      return f;
    endfunction

    task line_rate(input string tag, input frame f, input real bound);
      real    prims_rate;
      real    entries_rate;
      longint first;
      longint last;

      configure(f);
      prim_mark = prim.accepted;
      start_frame(f);
      push_frame(f);
      wait_done(f.name, 200000);
      check_frame(f);

      first = prim.accepted_cycles[prim_mark];
      last = prim.accepted_cycles[prim_mark + f.prims.size()];
      if (last - first - 2048 < 8192)
        fail($sformatf("%s: stream lasted %0d cycles, too short for the window", f.name, last - first));
      measure(f, first + 1024, last - 1024, 0, prims_rate, entries_rate);
      $display("FIGURE %s_prims_per_kcycle %0.1f", tag, prims_rate);
      $display("FIGURE %s_entries_per_kcycle %0.1f", tag, entries_rate);
      if (prims_rate < bound)
        fail($sformatf("%s: %0.1f primitives a kcycle, below %0.1f", f.name, prims_rate, bound));
    endtask

    task test_line_change();
      open_run();
      line_rate("line5", line_frame(10240, 5, 0), 620.0);
      line_rate("line10", line_frame(10240, 10, 0), 760.0);
      line_rate("line10_empty", line_frame(12288, 10, 2), 990.0);

      // Lists only, with the write master the slowest stage
      memory.set_pressure(20, 25, 0, 12);
      run_frame(line_frame(4096, 5, 2));
      memory.set_pressure(100, 100, 0, 0);
    endtask

    // The input buffer takes a few transfers outside a frame, then
    // prim_ready stays low until the next frame starts
    task expect_held(input string name, input longint first, input int offered);
      longint taken;

      repeat (100) @(posedge bus.core_clk);
      taken = prim.accepted - first;
      if (taken >= offered)
        fail($sformatf("%s: all %0d offered transfers taken outside a frame", name, offered));
      for (int k = 0; k < 100; k++) begin
        @(posedge bus.core_clk);
        if (bus.prim_ready !== 1'b0) begin
          fail($sformatf("%s: prim_ready %b outside a frame after %0d transfers", name, bus.prim_ready, taken));
          break;
        end
      end
      if (prim.accepted - first != taken)
        fail($sformatf("%s: %0d more transfers taken while prim_ready was low", name, prim.accepted - first - taken));
      $display("[%0t] %s: %0d of %0d transfers taken outside a frame", $time, name, taken, offered);
    endtask

    // TEST: LIMITS OF ONE FRAME
    task test_limits();
      frame f;
      frame next;
      int mx;
      int my;
      int lengths[2] = '{30, 32};
      int pattern[12] = '{0, 2, 0, 0, 2, 2, 0, 2, 0, 2, 2, 0};
      logic [31:0] data;

      open_run();

      // Primitives and the token offered before START wait in the input
      // buffer and on the stream, and all belong to the frame
      f = new_frame("primitives offered before START");
      for (int p = 0; p < 40; p++)
        f.add(random_prim(p, 4096, 2048));
      f.predict();
      configure(f);
      prim_mark = prim.accepted;
      push_frame(f);
      expect_held(f.name, prim_mark, f.prims.size() + 1);
      start_frame(f);
      wait_done(f.name, 100000);
      check_frame(f);

      // End of frame after 30 and after 32 primitives on one footprint
      foreach (lengths[k]) begin
        f = new_frame($sformatf("%0d on one footprint", lengths[k]));
        footprint_origin(int'(random.below(64)), mx, my);
        for (int p = 0; p < lengths[k]; p++)
          f.add(footprint_prim(p, mx, my));
        run_frame(f);
      end

      // Consecutive primitives on one macro-tile, and the bank 0 hazard of
      // lines 0 and 8: macro-tiles (0,0) and (0,2) alternate in every pattern
      f = new_frame("one macro-tile and bank 0 lines 0 and 8");
      for (int p = 0; p < 13; p++)
        f.add(tile_prim(p, 5, 3));
      for (int p = 0; p < 60; p++) begin
        int pick = int'(random.below(8));
        f.add(tile_prim(100 + p, 0, (pick < 4) ? 0 : (pick < 7) ? 2 : 4));
      end
      foreach (pattern[k])
        f.add(tile_prim(200 + k, 0, pattern[k]));
      run_frame(f);

      // START in each phase of the end-of-frame sweep, refused until DONE.
      // A START that meets the end of the sweep may be taken; the frame it
      // starts runs on the same registers and is finished as an empty one.
      for (int phase = 0; phase < 10; phase++) begin
        logic [1:0]  resp;
        logic [31:0] status;
        int          refused = 0;
        bit          raced = 0;
        frame        empty;
        string       outcome;

        f = new_frame($sformatf("START during sweep, phase %0d", phase));
        for (int p = 0; p < 120; p++)
          f.add(random_prim(p, 4096, 2048));
        f.predict();
        configure(f);
        prim_mark = prim.accepted;
        start_frame(f);
        push_frame(f);
        while (prim.accepted < prim_mark + f.prims.size() + 1)
          @(posedge bus.core_clk);
        repeat (phase) @(posedge bus.reg_clk);
        forever begin
          reg_read(REG_IRQ_STATUS, status);
          if (status[IRQ_DONE])
            break;
          regs.write(REG_CTRL, 32'h1, resp);
          if (resp === RESP_OKAY) begin
            reg_read(REG_IRQ_STATUS, status);
            if (!status[IRQ_DONE])
              fail($sformatf("%s: START accepted before DONE", f.name));
            raced = 1;
            break;
          end
          if (resp !== RESP_SLVERR)
            fail($sformatf("%s: START during the sweep answered %b", f.name, resp));
          refused++;
        end
        done_mark = memory.log.size();
        if (!memory.idle())
          fail($sformatf("%s: DONE with writes outstanding", f.name));
        outcome = raced ? ", the next was taken at DONE" : "";
        $display("[%0t] %s: %0d START writes refused%s", $time, f.name, refused, outcome);
        check_frame(f, 1, !raced);
        if (raced) begin
          empty = new($sformatf("empty frame after phase %0d", phase));
          empty.list_base = f.list_base;
          empty.list_limit = f.list_limit;
          empty.head_base = f.head_base;
          empty.predict();
          frame_mark = done_mark;
          prim.push(make_eof());
          wait_done(empty.name, 20000);
          check_frame(empty);
        end
      end

      // Primitives behind the token wait for the next frame
      f = new_frame("before the waiting frame");
      next = new_frame("waiting frame");
      for (int p = 0; p < 40; p++)
        f.add(random_prim(p, 4096, 2048));
      for (int p = 0; p < 40; p++)
        next.add(random_prim(1000 + p, 4096, 2048));
      f.predict();
      next.predict();
      configure(f);
      start_frame(f);
      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
      reg_read(REG_STATUS, data);
      if (!data[STATUS_BUSY])
        fail($sformatf("STATUS %h after START, before the end-of-frame token", data));
      prim_mark = prim.accepted;
      push_frame(f);
      push_frame(next);
      wait_done(f.name, 100000);
      check_frame(f);
      expect_held(next.name, prim_mark + f.prims.size() + 1, next.prims.size() + 1);
      if (memory.log.size() != done_mark)
        fail("writes after DONE before the next START");
      configure(next);
      start_frame(next);
      wait_done(next.name, 100000);
      check_frame(next);
    endtask

    // Macro-tile of a bank's line
    function void park_tile(input int bank, input int line, output int mx, output int my);
      mx = 4 * (line % 8) + bank % 4;
      my = 2 * (line / 8) + bank / 4;
    endfunction

    // TEST: PARK BEFORE AN EVICTION
    // Each bank gets four entries for line A, one for line B, a cycle without
    // one (a primitive for the other row), then A again. That entry matches A's partial line in the out
    // register and fills it while B must be evicted first. Two more rounds
    // leave out the idle cycle or take two. A group goes back to back on the
    // stream, which then rests for 40 cycles, so that a stall behind one
    // group cannot squeeze the idle cycle out of the next.
    task test_park();
      frame         f;
      int           gaps[3] = '{1, 0, 2};
      int           lines[8][$];
      logic [255:0] groups[$][$];
      int           id = 0;

      open_run();
      f = new_frame("park before an eviction");

      // Distinct lines in each bank: A and B of each round, then the lines of the other row's idle cycles
      for (int bank = 0; bank < 8; bank++) begin
        for (int line = 0; line < 64; line++)
          lines[bank].push_back(line);
        lines[bank].shuffle();
      end
      foreach (gaps[round])
        for (int bank = 0; bank < 8; bank++) begin
          logic [255:0] group[$];
          int           other = bank ^ 4;
          int           a_mx;
          int           a_my;
          int           b_mx;
          int           b_my;
          int           c_mx;
          int           c_my;

          park_tile(bank, lines[bank][round], a_mx, a_my);
          park_tile(bank, lines[bank][3 + round], b_mx, b_my);
          park_tile(other, lines[other][6 + round], c_mx, c_my);
          for (int k = 0; k < 4; k++)
            group.push_back(tile_prim(id++, a_mx, a_my));
          group.push_back(tile_prim(id++, b_mx, b_my));
          for (int k = 0; k < gaps[round]; k++)
            group.push_back(tile_prim(id++, c_mx, c_my));
          group.push_back(tile_prim(id++, a_mx, a_my));
          group.push_back(tile_prim(id++, a_mx, a_my));
          group.push_back(tile_prim(id++, b_mx, b_my));
          foreach (group[p])
            f.add(group[p]);
          groups.push_back(group);
        end
      f.predict();
      foreach (f.hit_count[p])
        if (f.hit_count[p] != 1)
          fail($sformatf("park primitive %0d touches %0d macro-tiles, not one", p, f.hit_count[p]));

      configure(f);
      prim_mark = prim.accepted;
      start_frame(f);
      foreach (groups[g]) begin
        longint first = prim.accepted;

        for (int p = 0; p < groups[g].size(); p++)
          prim.push(groups[g][p]);
        while (prim.accepted < first + groups[g].size())
          @(posedge bus.core_clk);
        for (int p = 1; p < groups[g].size(); p++)
          if (prim.accepted_cycles[first + p] != prim.accepted_cycles[first] + p)
            fail($sformatf("park group %0d: primitive %0d taken %0d cycles after the first", g, p,
                           prim.accepted_cycles[first + p] - prim.accepted_cycles[first]));
        repeat (40) @(posedge bus.core_clk);
      end
      prim.push(make_eof());
      wait_done(f.name, 20000);
      check_frame(f);
    endtask

    // TEST: OVERFLOW
    task test_overflow();
      frame f;

      open_run();
      reg_write(REG_IRQ_ENABLE, 32'hF);

      // Lists closed when full
      f = new_frame("overflow, small region");
      for (int p = 0; p < 700; p++)
        f.add(random_prim(p, 4096, 2048));
      f.predict();
      f.list_limit = 300;
      if (!f.overflows())
        fail($sformatf("overflow frame needs only %0d blocks", f.blocks_needed));
      run_frame(f);

      // First entries without a block, under back-pressure
      memory.set_pressure(50, 60, 0, 20);
      f = new_frame("overflow, tiny region");
      for (int p = 0; p < 300; p++)
        f.add(random_prim(p, 4096, 2048));
      f.list_limit = 7;
      run_frame(f);

      // The region runs out under the full-rate stream, with consecutive
      // primitives on each footprint's macro-tiles in every bank
      for (int k = 1; k < 10; k++) begin
        f = new_frame($sformatf("overflow at full rate, part %0d", k));
        add_workload(f, 1536, 1);
        f.predict();
        f.list_limit = int'(f.blocks_needed * k / 10) + random.range(0, 13);

        // Every third frame meets back-pressure, so the banks stall as lists close
        if (k % 3 == 0)
          memory.set_pressure(30, 35, 0, 10);
        else
          memory.set_pressure(100, 100, 0, 0);
        run_frame(f);
      end

      // Under heavy back-pressure the banks stall while some of their lines
      // are closed and others still open, on a few macro-tiles with long lists
      for (int k = 0; k < 2; k++) begin
        f = new_frame($sformatf("overflow of long lists under back-pressure %0d", k));
        for (int p = 0; p < 1200; p++)
          f.add(tile_prim(p, int'(random.below(8)), int'(random.below(4))));
        f.predict();
        f.list_limit = int'(f.blocks_needed * (4 + 2 * k) / 10);
        memory.set_pressure(20, 25, 0, 6);
        run_frame(f);
      end
      // Every entry of a frame goes to one bank, on eight of its lines in
      // random order, so stage 1 often holds an entry while the next one is
      // for another line, some lines closed and some open
      for (int bank = 0; bank < 8; bank++) begin
        f = new_frame($sformatf("overflow in bank %0d under back-pressure", bank));
        for (int p = 0; p < 400; p++)
          f.add(tile_prim(p, (bank & 3) + 4 * int'(random.below(4)), (bank >> 2) + 2 * int'(random.below(2))));
        f.predict();
        f.list_limit = int'(f.blocks_needed / 2) + random.range(0, 3);
        memory.set_pressure(25, 30, 0, 6);
        run_frame(f);
      end
      memory.set_pressure(100, 100, 0, 0);

      // A core reset at its minimum length while entries are being dropped,
      // then a frame that overflows and one that does not, each with its
      // drop count checked exactly
      begin
        frame next;
        logic [31:0] dropped = 0;

        reg_write(REG_IRQ_ENABLE, 32'h1);
        f = new_frame("overflow aborted by a core reset");
        next = new_frame("overflow after a core reset");
        for (int p = 0; p < 1500; p++)
          f.add(tile_prim(p, int'(random.below(32)), int'(random.below(16))));
        for (int p = 0; p < 600; p++)
          next.add(tile_prim(p, int'(random.below(32)), int'(random.below(16))));
        f.list_limit = 4;
        next.predict();
        next.list_limit = int'(next.blocks_needed / 3);
        configure(f);
        start_frame(f);
        push_frame(f);
        while (dropped < 200)
          reg_read(REG_ENTRIES_DROPPED, dropped);
        core_reset(16, 1, next);
        repeat (8) @(posedge bus.reg_clk);
        reg_expect(REG_ENTRIES_DROPPED, 0, "ENTRIES_DROPPED after a core reset");
        reg_write(REG_IRQ_STATUS, 32'hF);
        configure(next);
        prim_mark = prim.accepted;
        start_frame(next);
        prim.push(make_eof());
        wait_done(next.name, 100000);
        check_frame(next);
        f = new_frame("no overflow after a core reset");
        for (int p = 0; p < 200; p++)
          f.add(random_prim(p, 4096, 2048));
        run_frame(f);
        reg_write(REG_IRQ_ENABLE, 32'hF);
      end

      // No region at all
      f = new_frame("overflow, empty region");
      for (int p = 0; p < 40; p++)
        f.add(random_prim(p, 4096, 2048));
      f.list_limit = 0;
      run_frame(f);

      // The next frame hands out every index again
      memory.set_pressure(100, 100, 0, 3);
      f = new_frame("after overflow");
      for (int p = 0; p < 200; p++)
        f.add(random_prim(p, 4096, 2048));
      f.predict();
      f.list_limit = int'(f.blocks_needed);
      run_frame(f);
    endtask

    // TEST: WRITE ERRORS AND REGISTERS
    task test_errors();
      frame f;
      frame next;
      logic [31:0] data;
      logic [31:0] values[int];
      logic [1:0]  resp;
      logic [1:0]  read_resp;
      int          same_cycle = 0;
      int          gap;
      logic [11:0] read_only[7] = '{REG_ID, REG_STATUS, REG_BLOCKS_USED, REG_ENTRIES_DROPPED,
                                    REG_PRIMS_DISCARDED, REG_ERROR_ADDR_LO, REG_ERROR_ADDR_HI};
      logic [31:0] kept[7];

      open_run();
      reg_write(REG_IRQ_ENABLE, 32'hF);

      // Error responses on list blocks and on a head block
      f = new_frame("write errors");
      for (int p = 0; p < 150; p++)
        f.add(random_prim(p, 4096, 2048));
      memory.error_percent = 4;
      memory.error_addresses.push_back(f.head_base + 64 * 7);
      memory.set_pressure(70, 70, 0, 12);
      run_frame(f);
      memory.error_addresses.delete();
      if (!f.expect_error)
        fail("no error response was given in the error frame");

      // Late responses keep many writes outstanding behind the first failing one
      for (int k = 0; k < 3; k++) begin
        f = new_frame($sformatf("write errors with late responses %0d", k));
        for (int p = 0; p < 120; p++)
          f.add(random_prim(p, 4096, 2048));
        memory.error_percent = 2 + k;
        memory.set_pressure(100, 100, 20, 60);
        run_frame(f);
        if (!f.expect_error)
          fail($sformatf("%s: no error response was given", f.name));
      end
      memory.error_percent = 0;

      // An empty frame writes exactly the 32 head blocks, so moving the failing
      // write through them puts it in every slot of the 32 outstanding writes
      memory.set_pressure(100, 100, 40, 40);
      for (int k = 0; k < 32; k++) begin
        f = new_frame($sformatf("write error on head block write %0d", k));
        f.predict();
        configure(f);
        memory.error_index = memory.log.size() + k;
        start_frame(f);
        push_frame(f);
        wait_done(f.name, 20000);
        check_frame(f);
      end
      memory.error_index = -1;

      // The next frame starts clean; its registers were written during the last one
      f = new_frame("after errors");
      next = new_frame("registers written during a frame");
      for (int p = 0; p < 100; p++)
        f.add(random_prim(p, 4096, 2048));
      for (int p = 0; p < 100; p++)
        next.add(random_prim(p, 2000, 1000));
      next.width = 2000;
      next.height = 1000;
      f.predict();
      next.predict();
      configure(f);
      start_frame(f);
      configure(next);
      push_frame(f);
      wait_done(f.name, 100000);
      check_frame(f);
      reg_expect(REG_ERROR_ADDR_LO, 0, "ERROR_ADDR_LO after a clean frame");
      reg_expect(REG_ERROR_ADDR_HI, 0, "ERROR_ADDR_HI after a clean frame");
      start_frame(next);
      push_frame(next);
      wait_done(next.name, 100000);
      check_frame(next);

      // irq follows IRQ_STATUS and IRQ_ENABLE
      f = new_frame("interrupt levels");
      f.predict();
      configure(f);
      start_frame(f);
      push_frame(f);
      wait_done(f.name, 20000);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      repeat (3) @(posedge bus.reg_clk);
      if (bus.irq !== 1'b0)
        fail("irq high with IRQ_ENABLE zero");
      reg_write(REG_IRQ_ENABLE, 32'hE);
      repeat (3) @(posedge bus.reg_clk);
      if (bus.irq !== 1'b0)
        fail("irq high with DONE set and only other events enabled");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      repeat (3) @(posedge bus.reg_clk);
      if (bus.irq !== 1'b1)
        fail("irq low with DONE set and enabled");
      reg_write(REG_IRQ_STATUS, 32'hE);
      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing other bits");
      check_frame(f);

      // DONE and a write that clears it in one cycle: the event wins. An
      // empty frame with an always-ready memory ends at the same time after
      // its token each time, so the clearing write is swept across its end.
      // A write before the event or in its cycle leaves DONE set. A later
      // one clears it, but only after irq has been high, so DONE is never
      // lost.
      memory.set_pressure(100, 100, 0, 0);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      f = new_frame("frame timing DONE");
      f.predict();
      configure(f);
      prim_mark = prim.accepted;
      start_frame(f);
      push_frame(f);
      wait_done(f.name, 20000);
      check_frame(f);
      begin
        int kept = 0;
        int cleared = 0;
        int sweep = int'((irq_rise_cycle - prim.accepted_cycles[prim_mark]) / 2);
        results_t results;

        for (int offset = -8; offset <= 6; offset++) begin
          bit irq_seen = 0;
          bit writing = 1;

          f = new_frame($sformatf("DONE cleared %0d reg cycles from its event", offset));
          f.predict();
          configure(f);
          prim_mark = prim.accepted;
          start_frame(f);
          push_frame(f);
          while (prim.accepted < prim_mark + 1)
            @(posedge bus.core_clk);
          fork
            begin
              repeat (sweep + offset - 2) @(posedge bus.reg_clk);
              regs.write(REG_IRQ_STATUS, 32'h1, resp);
              writing = 0;
            end
            while (writing) begin
              @(posedge bus.reg_clk);
              if (bus.irq === 1'b1)
                irq_seen = 1;
            end
          join
          if (resp !== RESP_OKAY)
            fail($sformatf("%s: clearing write answered %b", f.name, resp));
          while (!memory.idle())
            @(posedge bus.core_clk);
          repeat (40) @(posedge bus.reg_clk);
          reg_read(REG_IRQ_STATUS, data);
          if (data[IRQ_DONE])
            kept++;
          else
            cleared++;
          if (!data[IRQ_DONE] && !irq_seen)
            fail($sformatf("%s: DONE lost, irq never rose and IRQ_STATUS reads %h", f.name, data));
          if (data[IRQ_DONE] && bus.irq !== 1'b1)
            fail($sformatf("%s: DONE set and enabled, irq low", f.name));
          done_mark = memory.log.size();
          read_results(results);
          results.irq_status[IRQ_DONE] = 1;
          void'(f.check(memory.log, frame_mark, done_mark, results));
          reg_write(REG_IRQ_STATUS, 32'hF);
        end
        $display("[%0t] clearing write swept across DONE: %0d times kept, %0d times cleared", $time, kept, cleared);
        if (kept == 0 || cleared == 0)
          fail("the clearing write did not fall both before and after DONE");
      end

      // Register file: masks, unmapped addresses and read-only registers
      values[REG_IRQ_ENABLE] = 32'h0000000F;
      values[REG_LIST_BASE_LO] = 32'hFFFFFFC0;
      values[REG_LIST_BASE_HI] = 32'h000000FF;
      values[REG_LIST_LIMIT] = 32'h0FFFFFFF;
      values[REG_HEAD_BASE_LO] = 32'hFFFFFFC0;
      values[REG_HEAD_BASE_HI] = 32'h000000FF;
      values[REG_SCREEN] = 32'h1FFF1FFF;
      reg_write(REG_IRQ_ENABLE, 32'h0);
      foreach (values[addr])
        if (addr != REG_IRQ_ENABLE)
          reg_write(12'(addr), 32'hFFFFFFFF);
      foreach (values[addr])
        if (addr != REG_IRQ_ENABLE)
          reg_expect(12'(addr), values[addr], "register of ones");
      reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
      reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE of ones");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_expect(REG_CTRL, 0, "CTRL");
      reg_write(REG_CTRL, 32'hFFFFFFFE);
      reg_expect(REG_STATUS, 0, "STATUS after CTRL without START");
      for (int k = 0; k < 12; k++) begin
        logic [11:0] addr = (k < 4) ? 12'h040 + 12'(4 * k) : 12'(random.range(16, 1023) * 4 + random.below(4));
        reg_read(addr, data, RESP_SLVERR);
        reg_write(addr, 32'hFFFFFFFF, RESP_SLVERR);
      end
      foreach (read_only[k])
        reg_read(read_only[k], kept[k]);
      foreach (read_only[k])
        reg_write(read_only[k], 32'h5A5A5A5A, RESP_SLVERR);
      foreach (read_only[k])
        reg_expect(read_only[k], kept[k], "read-only register after a refused write");
      reg_read(12'h003, data);
      if (data[31:8] !== 24'h4E5101)
        fail($sformatf("address 0x003 reads %h, not ID", data));
      foreach (values[addr])
        if (addr != REG_IRQ_ENABLE)
          reg_expect(12'(addr), values[addr], "register after refused writes");

      // Read and write of one register in one cycle: the read returns the old value
      for (int k = 0; k < 6; k++) begin
        logic [31:0] old_value = 32'(random.below(16));
        logic [31:0] new_value = old_value ^ 32'hF;
        logic [11:0] addr = (k % 2) ? REG_IRQ_ENABLE : REG_LIST_LIMIT;
        logic [31:0] mask = (k % 2) ? 32'hF : 32'h0FFFFFFF;
        logic [31:0] seen;

        if (k % 2 == 0) begin
          old_value = {4'd0, 28'(random.next())};
          new_value = {4'd0, 28'(random.next())};
        end
        reg_write(addr, old_value);
        @(posedge bus.reg_clk);
        gap = regs.gap_percent;
        regs.gap_percent = 0;
        fork
          regs.write(addr, new_value, resp);
          regs.read(addr, seen, read_resp);
        join
        regs.gap_percent = gap;
        if (regs.write_cycle == regs.read_cycle)
          same_cycle++;
        if (seen !== (old_value & mask))
          fail($sformatf("read presented with a write to %h returned %h, expected the old %h", addr, seen,
                         old_value & mask));
        reg_expect(addr, new_value & mask, "register after a simultaneous read");
      end
      $display("[%0t] read and write presented together six times, %0d handshakes in one cycle", $time,
               same_cycle);
      irq_enable = 0;
      reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // TEST: CORE RESET
    task test_core_reset();
      frame f;
      frame next;
      logic [31:0] data;
      logic [1:0]  resp;

      open_run(16, 8);
      reg_write(REG_IRQ_ENABLE, 32'hF);
      memory.set_pressure(80, 80, 2, 20);
      prim.gap_percent = 10;

      // Core reset alone in mid-frame, with the next frame's first primitive
      // offered in the first cycle after it: once long enough to read STATUS
      // and be refused a START inside it, once at its minimum length
      for (int round = 0; round < 2; round++) begin
        int length = (round == 0) ? 40 : 16;

        f = new_frame($sformatf("frame aborted by a core reset of %0d cycles", length));
        next = new_frame($sformatf("frame after a core reset of %0d cycles", length));
        for (int p = 0; p < 600; p++)
          f.add(random_prim(p, 4096, 2048));
        for (int p = 0; p < 80; p++)
          next.add(random_prim(5000 + p, 4096, 2048));
        f.predict();
        next.predict();
        configure(f);
        start_frame(f);
        push_frame(f);
        while (prim.accepted < prim_mark + 200)
          @(posedge bus.core_clk);
        fork
          core_reset(length, 1, next);
          if (round == 0) begin
            repeat (4) @(posedge bus.reg_clk);
            reg_read(REG_STATUS, data);
            if (!data[STATUS_CORE_RESET])
              fail($sformatf("STATUS %h during core reset", data));
            reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
          end
        join
        frame_mark = memory.log.size();
        repeat (8) @(posedge bus.reg_clk);
        reg_read(REG_STATUS, data);
        if (data[3:0] !== 4'b0000)
          fail($sformatf("STATUS %h after an aborted frame", data));
        reg_read(REG_IRQ_STATUS, data);
        if (data[3:0] !== 4'b1000)
          fail($sformatf("IRQ_STATUS %h after an aborted frame, expected ABORTED", data));
        if (bus.irq !== 1'b1)
          fail("irq low after ABORTED");
        reg_expect(REG_LIST_BASE_LO, {f.list_base[31:6], 6'd0}, "LIST_BASE_LO kept through core reset");
        reg_expect(REG_SCREEN, {3'd0, f.height[12:0], 3'd0, f.width[12:0]}, "SCREEN kept through core reset");
        reg_expect(REG_BLOCKS_USED, 0, "BLOCKS_USED after core reset");
        reg_expect(REG_ENTRIES_DROPPED, 0, "ENTRIES_DROPPED after core reset");
        reg_expect(REG_PRIMS_DISCARDED, 0, "PRIMS_DISCARDED after core reset");
        reg_write(REG_IRQ_STATUS, 32'hF);
        repeat (100) @(posedge bus.core_clk);
        if (memory.log.size() != frame_mark)
          fail("writes after a core reset before START");
        configure(next);
        prim_mark = prim.accepted;
        start_frame(next);
        prim.push(make_eof());
        wait_done(next.name, 100000);
        check_frame(next);
      end

      // START at each core-cycle offset around a core reset: the handshake
      // moves from before the reset to after its release
      memory.set_pressure(100, 100, 0, 2);
      prim.gap_percent = 0;
      for (int offset = -12; offset < 27; offset++) begin
        realtime start_time;
        realtime reset_time;
        realtime release_time;
        int      length = 16 + ((offset + 12) % 3);
        bit      accepted;
        bit      running;
        string   outcome;

        f = new_frame($sformatf("frame after START at reset offset %0d", offset));
        f.predict();
        configure(f);
        frame_mark = memory.log.size();
        @(posedge bus.reg_clk);
        fork
          begin
            repeat (30) @(posedge bus.core_clk);
            regs.write(REG_CTRL, 32'h1, resp);
          end
          begin
            repeat (30 - offset) @(posedge bus.core_clk);
            reset_time = $realtime + 2 * period_ns;
            release_time = reset_time + length * period_ns;
            core_reset(length, 1);
          end
        join
        start_time = regs.write_time;
        accepted = (resp === RESP_OKAY);
        outcome = accepted ? "accepted" : "refused";
        $display("[%0t] START %s %0.1f core cycles from a core reset of %0d cycles", $time, outcome,
                 (start_time - reset_time) / period_ns, length);
        if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
          fail($sformatf("START around a core reset answered %b", resp));
        if (!accepted && (start_time < reset_time - period_ns / 4 || start_time > release_time + 12 * period_ns))
          fail($sformatf("START refused %0.1f core cycles from a core reset of %0d cycles, core idle",
                         (start_time - reset_time) / period_ns, length));
        if (accepted && start_time >= reset_time + 8 * period_ns && start_time < release_time)
          fail($sformatf("START accepted %0.1f core cycles into a core reset",
                         (start_time - reset_time) / period_ns));
        while ($realtime < release_time + 16 * period_ns)
          @(posedge bus.reg_clk);
        reg_read(REG_STATUS, data);
        running = data[STATUS_BUSY];
        if (data[STATUS_CORE_RESET])
          fail($sformatf("STATUS %h well after a core reset", data));
        reg_read(REG_IRQ_STATUS, data);
        if (data[IRQ_DONE])
          fail($sformatf("IRQ_STATUS %h: DONE without an end-of-frame token", data));
        if (accepted && start_time < release_time - period_ns / 4) begin
          if (!data[IRQ_ABORTED] || running)
            fail($sformatf("START accepted %0.1f core cycles from a core reset of %0d cycles: STATUS BUSY %b, IRQ_STATUS %h, expected aborted",
                           (start_time - reset_time) / period_ns, length, running, data));
        end
        else if (accepted) begin
          if (data[IRQ_ABORTED] || !running)
            fail($sformatf("START accepted %0.1f core cycles after a core reset ended: STATUS BUSY %b, IRQ_STATUS %h",
                           (start_time - release_time) / period_ns, running, data));
        end
        else if (data[IRQ_ABORTED] || running)
          fail($sformatf("START refused: STATUS BUSY %b, IRQ_STATUS %h", running, data));
        reg_write(REG_IRQ_STATUS, 32'hF);

        // The aborted or refused START leaves the core idle for a fresh one
        if (memory.log.size() != frame_mark)
          fail("writes from a frame that had no end-of-frame token");
        if (!running)
          start_frame(f);
        push_frame(f);
        wait_done(f.name, 20000);
        check_frame(f);
      end
    endtask

    // TEST: REGISTER RESET AND BOTH RESETS
    task test_reg_reset();
      frame f;
      logic [31:0] data;
      logic [1:0]  resp;
      int          sweep;
      logic [255:0] ending[$];
      string       outcome;
      logic [11:0] cleared[14] = '{REG_STATUS, REG_BLOCKS_USED, REG_ENTRIES_DROPPED, REG_IRQ_STATUS,
                                   REG_IRQ_ENABLE, REG_LIST_BASE_LO, REG_LIST_BASE_HI, REG_LIST_LIMIT,
                                   REG_HEAD_BASE_LO, REG_HEAD_BASE_HI, REG_SCREEN, REG_PRIMS_DISCARDED,
                                   REG_ERROR_ADDR_LO, REG_ERROR_ADDR_HI};

      open_run(16, 8);
      memory.set_pressure(90, 90, 0, 10);

      // Register reset alone in mid-frame, with a read in the first cycle after it
      f = new_frame("frame through a register reset");
      for (int p = 0; p < 300; p++)
        f.add(random_prim(p, 4096, 2048));
      f.predict();
      configure(f);
      reg_write(REG_IRQ_ENABLE, 32'hF);
      start_frame(f);
      foreach (f.prims[p])
        prim.push(f.prims[p]);
      repeat (150) @(posedge bus.core_clk);
      reg_reset(8);
      reg_read(REG_ID, data);
      if (data[31:8] !== 24'h4E5101)
        fail($sformatf("ID read in the first cycle after a register reset returned %h", data));
      if (bus.irq !== 1'b0)
        fail("irq high after a register reset");
      for (int k = 3; k < 11; k++)
        reg_expect(cleared[k], 0, "register after register reset");
      reg_read(REG_STATUS, data);
      if (data[STATUS_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h: the running frame is not busy after a register reset", data));
      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      prim.push(make_eof());
      wait_done(f.name, 100000);
      check_frame(f);

      // Register reset at each reg cycle around a START
      for (int offset = 0; offset < 8; offset++) begin
        frame g = new_frame($sformatf("START and register reset, offset %0d", offset));
        g.predict();
        configure(g);
        prim_mark = prim.accepted;
        frame_mark = memory.log.size();
        @(posedge bus.reg_clk);
        fork
          regs.write(REG_CTRL, 32'h1, resp);
          begin
            repeat (offset) @(posedge bus.reg_clk);
            reg_reset(8);
          end
        join
        repeat (4) @(posedge bus.reg_clk);
        reg_read(REG_STATUS, data);
        push_frame(g);
        if (!data[STATUS_BUSY]) begin
          // Not taken: the token must wait, and a new START runs the frame
          repeat (300) @(posedge bus.core_clk);
          if (memory.log.size() != frame_mark)
            fail($sformatf("%s: writes while STATUS shows idle", g.name));
          configure(g);
          start_frame(g);
        end
        // A frame that was taken runs on the parameters written before the reset
        reg_write(REG_IRQ_ENABLE, 32'h1);
        wait_done(g.name, 20000);
        check_frame(g);
      end

      // Register reset in each reg cycle around the end of a frame. The frame
      // completes on its own parameters and BUSY falls. DONE is raised for a
      // completion after the reset has ended and for none while it is
      // asserted. The last B response stands for the completion, which
      // follows it by a few cycles, so the bench leaves 4 core cycles before
      // the release and 10 after it (the reset pipeline and the crossing)
      // unjudged.
      // The same primitives and an always-ready memory give every frame the same end
      memory.set_pressure(100, 100, 0, 0);
      f = new_frame("frame timing the end of a frame");
      for (int p = 0; p < 8; p++)
        f.add(random_prim(p, 4096, 2048));
      ending = f.prims;
      f.predict();
      configure(f);
      prim_mark = prim.accepted;
      start_frame(f);
      push_frame(f);
      wait_done(f.name, 20000);
      check_frame(f);
      sweep = int'((irq_rise_cycle - prim.accepted_cycles[prim_mark + f.prims.size()]) / 2);
      $display("[%0t] %0d reg cycles from the end-of-frame token to irq", $time, sweep);
      for (int offset = -24; offset <= 4; offset++) begin
        results_t results;
        longint   start;
        longint   reset_cycle;

        f = new_frame($sformatf("register reset %0d reg cycles from the end of a frame", offset));
        f.prims = ending;
        f.predict();
        configure(f);
        reg_write(REG_IRQ_ENABLE, 32'h1);
        prim_mark = prim.accepted;
        start_frame(f);
        push_frame(f);
        while (prim.accepted < prim_mark + f.prims.size() + 1)
          @(posedge bus.core_clk);
        repeat (sweep + offset - 1) @(posedge bus.reg_clk);
        reset_cycle = bus.core_cycle + 4;
        reg_reset(8);
        start = bus.core_cycle;
        forever begin
          reg_read(REG_STATUS, data);
          if (!data[STATUS_BUSY] || bus.core_cycle - start > 20000)
            break;
        end
        if (data[STATUS_BUSY])
          fail($sformatf("%s: still busy", f.name));
        done_mark = memory.log.size();
        if (!memory.idle())
          fail($sformatf("%s: BUSY fell with writes outstanding", f.name));
        read_results(results);
        if (results.irq_status & ~32'h1)
          fail($sformatf("%s: IRQ_STATUS %h", f.name, results.irq_status));
        outcome = results.irq_status[IRQ_DONE] ? "set" : "clear";
        $display("[%0t] %s: register reset from core cycle %0d, last B response at %0d, DONE %s", $time,
                 f.name, reset_cycle, memory.last_b_cycle, outcome);
        if (memory.last_b_cycle >= reset_cycle + 16 + 10 && !results.irq_status[IRQ_DONE])
          fail($sformatf("%s: frame completed after the register reset (core cycles %0d to %0d, last B response at %0d), but DONE is clear",
                         f.name, reset_cycle, reset_cycle + 16, memory.last_b_cycle));
        if (memory.last_b_cycle >= reset_cycle && memory.last_b_cycle < reset_cycle + 16 - 4 &&
            results.irq_status[IRQ_DONE])
          fail($sformatf("%s: frame completed during the register reset (core cycles %0d to %0d, last B response at %0d), but DONE is set",
                         f.name, reset_cycle, reset_cycle + 16, memory.last_b_cycle));
        results.irq_status[IRQ_DONE] = 1;
        void'(f.check(memory.log, frame_mark, done_mark, results));
        reg_write(REG_IRQ_STATUS, 32'hF);
      end

      // Both resets together at their minimum lengths, in mid-frame, in both phases
      for (int phase = 0; phase < 2; phase++) begin
        f = new_frame($sformatf("both resets, phase %0d", phase));
        for (int p = 0; p < 200; p++)
          f.add(random_prim(p, 4096, 2048));
        configure(f);
        reg_write(REG_IRQ_ENABLE, 32'hF);
        start_frame(f);
        push_frame(f);
        repeat (100 + phase) @(posedge bus.core_clk);
        fork
          core_reset(16, 0);
          begin
            if (phase == 1)
              @(posedge bus.core_clk);
            reg_reset(8);
          end
        join
        prim.flush();
        repeat (4) @(posedge bus.reg_clk);
        foreach (cleared[k])
          reg_expect(cleared[k], 0, "register after both resets");
        if (bus.irq !== 1'b0)
          fail("irq high after both resets");
        prim.resume();
        f = new_frame($sformatf("frame after both resets, phase %0d", phase));
        for (int p = 0; p < 100; p++)
          f.add(random_prim(p, 4096, 2048));
        run_frame(f);
      end
    endtask

    // SEQUENCE
    task run(input string test_name);
      bus.core_rst_n <= 0;
      bus.reg_rst_n <= 0;
      fork
        prim.run();
        memory.run();
        regs.run();
        watch_irq();
      join_none
      case (test_name)
        "workload":   test_workload();
        "random":     test_random();
        "recovery":   test_recovery();
        "line_change": test_line_change();
        "limits":     test_limits();
        "park":       test_park();
        "overflow":   test_overflow();
        "errors":     test_errors();
        "core_reset": test_core_reset();
        "reg_reset":  test_reg_reset();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage
