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
    logic [4:0]       irq_enable = 0;        // last value written to IRQ_ENABLE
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
          if (bus.irq && !last && irq_enable == 5'b00001 && !memory.idle())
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
        irq_enable = data[4:0];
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

    task expect_refused(input bit expected, input string what);
      logic [31:0] status;
      reg_read(REG_IRQ_STATUS, status);
      if (status[IRQ_REFUSED] !== expected)
        fail($sformatf("%s: IRQ_STATUS %h, REFUSED expected %b", what, status, expected));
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
    // The register master is reset with the slave. It is told one edge
    // ahead, so that it drops its valids in the first cycle of reg_rst_n
    // low, as AXI4 requires of a master in reset.
    task reset_both(input int core_cycles, input int reg_cycles);
      regs.reset_next = 1;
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
          regs.reset_next = 0;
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
      regs.reset_next = 1;
      @(posedge bus.reg_clk);
      bus.reg_rst_n <= 0;
      repeat (cycles) @(posedge bus.reg_clk);
      bus.reg_rst_n <= 1;
      regs.reset_next = 0;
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
      logic [4:0]  enable = irq_enable;
      longint      start = bus.core_cycle;

      if (enable[IRQ_DONE] == 0)
        reg_write(REG_IRQ_ENABLE, {27'd0, enable | 5'b00001});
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
        if ((status[4:0] & irq_enable) == 0)
          fail($sformatf("%s: irq high with IRQ_STATUS %h and IRQ_ENABLE %h", name, status, irq_enable));
        if (status[IRQ_DONE])
          break;
        reg_write(REG_IRQ_ENABLE, {27'd0, irq_enable & ~status[4:0] | 5'b00001});
      end
      done_mark = memory.log.size();
      if (!memory.idle())
        fail($sformatf("%s: DONE with %0d writes outstanding", name, memory.outstanding));
      if (irq_enable != enable)
        reg_write(REG_IRQ_ENABLE, {27'd0, enable});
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
        reg_write(REG_IRQ_STATUS, IRQ_ALL);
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
      if (id[31:8] !== ID_FIXED)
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

    // At LANES = 2 each move to another line costs about one cycle, so
    // the cycles in the window that take no primitive are held to less
    // than one and a half for each move; a second cycle for each move fails.
    task line_rate(input string tag, input frame f, input real bound, input int per_line,
                   input bit figures = 1);
      real    prims_rate;
      real    entries_rate;
      longint first;
      longint last;
      longint idle;
      int     footprints = 0;
      real    move_cost;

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
      if (figures) begin
        $display("FIGURE %s_prims_per_kcycle %0.1f", tag, prims_rate);
        $display("FIGURE %s_entries_per_kcycle %0.1f", tag, entries_rate);
      end
      else
        $display("[%0t] %s: %0.1f primitives and %0.1f entries a kcycle", $time, f.name, prims_rate, entries_rate);
      if (prims_rate < bound)
        fail($sformatf("%s: %0.1f primitives a kcycle, below %0.1f", f.name, prims_rate, bound));

      // Cost of a move
      idle = last - first - 2048;
      for (int p = 0; p < f.prims.size(); p++) begin
        longint when = prim.accepted_cycles[prim_mark + p];
        if (when >= first + 1024 && when < last - 1024) begin
          idle--;
          if (f.hit_count[p] > 0)
            footprints++;
        end
      end
      if (footprints == 0) begin
        fail($sformatf("%s: no footprint in the window", f.name));
        return;
      end
      move_cost = real'(idle) * per_line / footprints;
      $display("[%0t] %s: %0d cycles without a primitive for %0d footprints, %0.2f cycles a move", $time, f.name,
               idle, footprints, move_cost);
      if (lanes == 2 && move_cost >= 1.5)
        fail($sformatf("%s: each move to another line costs %0.2f cycles at LANES = 2", f.name, move_cost));
    endtask

    // A move to another line costs about one cycle, and an empty primitive
    // fills a cycle that the banks leave idle, so with one empty primitive
    // among each line's five footprints the stream keeps one primitive a
    // cycle. Each stream puts it in one place, before the first to the
    // fifth footprint, and is held to the bound of the table's stream with
    // empty primitives.
    task fill_streams();
      int lines = 1710;

      for (int place = 0; place < 5; place++) begin
        frame f = new_frame($sformatf("new line every 5 footprints, an empty primitive before footprint %0d",
                                      place + 1));
        int   id = 0;

        for (int line = 0; line < lines; line++)
          for (int k = 0; k < 5; k++) begin
            if (k == place)
              f.add(empty_prim(id++));
            f.add(footprint_prim(id++, 4 * (line % 8), 2 * (line % 64 / 8)));
          end
        f.predict();
        foreach (f.prims[p]) begin
          bit is_empty = p % 6 == place;

          if (is_empty && first_level_count(f.prims[p], f.width, f.height) != 0) begin
            fail($sformatf("%s: empty primitive %0d passes a macro-tile at the first level", f.name, p));
            break;
          end
          if (!is_empty && f.hit_count[p] != lanes) begin
            fail($sformatf("%s: primitive %0d touches %0d macro-tiles, not %0d", f.name, p, f.hit_count[p], lanes));
            break;
          end
        end
        if (f.made != lines * 5 * lanes)
          fail($sformatf("%s: %0d entries made, not %0d", f.name, f.made, lines * 5 * lanes));
        line_rate($sformatf("line5_fill%0d", place + 1), f, 990.0, 5, 0);
      end
    endtask

    task test_line_change();
      open_run();
      line_rate("line5", line_frame(10240, 5, 0), 620.0, 5);
      line_rate("line10", line_frame(10240, 10, 0), 760.0, 10);
      line_rate("line10_empty", line_frame(12288, 10, 2), 990.0, 10);
      fill_streams();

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
        expect_refused(refused > 0, f.name);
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
      expect_refused(1, "START refused behind an accepted one");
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

    // TEST: DIRECT WRITE-BACK
    // A thin triangle on the two macro-tiles of one window column, which
    // are line `line` of bank `column` and of bank `column + 4`
    function logic [255:0] column_prim(input int id, input int column, input int line);
      int mx;
      int my;
      int pixels[6];
      int v[6];

      park_tile(column, line, mx, my);
      pixels = '{128 * mx + 20, 128 * my + 10, 128 * mx + 100, 128 * my + 40, 128 * mx + 40, 128 * my + 236};
      pixels[0] += int'(random.below(20));
      pixels[1] += int'(random.below(20));
      pixels[2] += int'(random.below(16));
      pixels[3] += int'(random.below(40));
      pixels[4] += int'(random.below(40));
      pixels[5] += int'(random.below(10));
      for (int k = 0; k < 6; k++)
        v[k] = raw(pixels[k]);
      if (id % 2 == 1)
        return make_prim(id, v[0], v[1], v[4], v[5], v[2], v[3]);
      return make_prim(id, v[0], v[1], v[2], v[3], v[4], v[5]);
    endfunction

    // Each stretch holds AWREADY and WREADY low. The two banks of one
    // column make 72 full blocks on one line each, three more than the
    // write master, the staging registers and the queue with its read
    // register take (69), so both row registers stay loaded and no bank
    // is granted the flush bus. Every other bank then gets one group for
    // lines A and B: A as often as the stretch's phase, then A A B, and A
    // again right after B, one or two cycles later, or after a second B.
    // Phases 3 and 4 leave A's full block in the out register while B must
    // evict A's tail and stage 1 holds A. The bank then waits for the
    // release, so each bank takes one group a stretch.
    task test_direct_writeback();
      frame         f;
      int           lines[4][$];
      int           expected_hits[$];
      int           stretch_end[$];
      int           group_start[$];
      int           group_length[$];
      int           id = 0;
      int           first = 0;
      int           stretches = 20;
      int           filler = 180;           // entries for each filler bank, 36 blocks

      open_run();
      f = new_frame("direct write-back");

      // Lines of each column, shared by its two banks
      for (int column = 0; column < 4; column++) begin
        for (int line = 0; line < 64; line++)
          lines[column].push_back(line);
        lines[column].shuffle();
      end

      for (int stretch = 0; stretch < stretches; stretch++) begin
        int filler_column = stretch % 4;
        int phase = stretch % 5;
        int filler_line = lines[filler_column].pop_front();
        int a_line[4];
        int b_line[4];
        int group = 0;

        for (int column = 0; column < 4; column++)
          if (column != filler_column) begin
            a_line[column] = lines[column].pop_front();
            b_line[column] = lines[column].pop_front();
          end
        for (int p = 0; p < filler; p++) begin
          f.add(column_prim(id++, filler_column, filler_line));
          expected_hits.push_back(2);
        end

        // Forms: 0 is A A B A, 1 is A A B B A, 2 and 3 leave one or two idle cycles before the last A
        for (int bank = 0; bank < 8; bank++) begin
          int a_mx;
          int a_my;
          int b_mx;
          int b_my;
          int form;

          if (bank % 4 == filler_column)
            continue;
          form = (stretch < 10) ? 0 : 1 + (stretch + group) % 3;
          group++;
          park_tile(bank, a_line[bank % 4], a_mx, a_my);
          park_tile(bank, b_line[bank % 4], b_mx, b_my);
          group_start.push_back(f.prims.size());
          for (int k = 0; k < phase + 2; k++) begin
            f.add(tile_prim(id++, a_mx, a_my));
            expected_hits.push_back(1);
          end
          f.add(tile_prim(id++, b_mx, b_my));
          expected_hits.push_back(1);
          if (form == 1) begin
            f.add(tile_prim(id++, b_mx, b_my));
            expected_hits.push_back(1);
          end
          for (int k = 1; k < form; k++) begin
            f.add(empty_prim(id++));
            expected_hits.push_back(0);
          end
          f.add(tile_prim(id++, a_mx, a_my));
          expected_hits.push_back(1);
          group_length.push_back(f.prims.size() - group_start[group_start.size() - 1]);
        end
        stretch_end.push_back(f.prims.size());
      end
      f.predict();
      foreach (f.hit_count[p])
        if (f.hit_count[p] != expected_hits[p]) begin
          fail($sformatf("direct write-back primitive %0d touches %0d macro-tiles, not %0d", p, f.hit_count[p],
                         expected_hits[p]));
          break;
        end

      configure(f);
      prim_mark = prim.accepted;
      start_frame(f);
      foreach (stretch_end[stretch]) begin
        longint start;
        int     quiet = 0;

        // Hold the write master, then offer the stretch
        memory.set_pressure(0, 0, 0, 0);
        repeat (2) @(posedge bus.core_clk);
        for (int p = first; p < stretch_end[stretch]; p++)
          prim.push(f.prims[p]);
        start = bus.core_cycle;
        while (prim.accepted < prim_mark + stretch_end[stretch] && bus.core_cycle - start < 2000)
          @(posedge bus.core_clk);
        if (prim.accepted < prim_mark + stretch_end[stretch])
          fail($sformatf("direct write-back stretch %0d: %0d of %0d primitives taken while the write master was held",
                         stretch, prim.accepted - prim_mark - first, stretch_end[stretch] - first));
        repeat (64) @(posedge bus.core_clk);

        // Release and drain
        memory.set_pressure(100, 100, 0, 0);
        start = bus.core_cycle;
        while (quiet < 16 && bus.core_cycle - start < 4000) begin
          @(posedge bus.core_clk);
          if (bus.m_axi_awvalid === 1'b0 && bus.m_axi_wvalid === 1'b0)
            quiet++;
          else
            quiet = 0;
        end
        if (quiet < 16)
          fail($sformatf("direct write-back stretch %0d: the write master did not drain after the release", stretch));
        first = stretch_end[stretch];
      end
      prim.push(make_eof());
      wait_done(f.name, 20000);
      check_frame(f);

      // Each group taken on consecutive cycles
      foreach (group_start[g])
        for (int p = 1; p < group_length[g]; p++)
          if (prim.accepted_cycles[prim_mark + group_start[g] + p] !=
              prim.accepted_cycles[prim_mark + group_start[g]] + p) begin
            fail($sformatf("direct write-back group %0d: primitive %0d taken %0d cycles after the first", g, p,
                           prim.accepted_cycles[prim_mark + group_start[g] + p] -
                           prim.accepted_cycles[prim_mark + group_start[g]]));
            break;
          end
      $display("[%0t] %s: %0d stretches, %0d groups", $time, f.name, stretches, group_start.size());
    endtask

    // TEST: ROUND ROBIN ON A ROW BUS
    // In each row in turn, with AWREADY and WREADY low, bank 1 makes 72
    // full blocks on one line, which fill the write master, the staging
    // registers, the queue with its read register (69) and the row
    // register, and leave two in the bank. Bank 3 then fills one block and
    // bank 0 twelve, so that bank 3's block waits in its out register from
    // before bank 0's first one. The write master is then released at about
    // one write in twelve cycles, which keeps a block of bank 0 waiting at
    // every grant. The row grants round robin over the waiting blocks, so
    // bank 0 is granted at most once before bank 3, and the queue keeps the
    // row's order.
    task test_round_robin();
      frame         f;
      int           role[int];              // prim ID to bank, for the blocks' first entries
      int           stretch_end[2];
      int           waiting_id[2];
      int           lines[8][$];
      int           id = 0;
      int           first = 0;

      open_run();
      f = new_frame("round robin on the row buses");
      for (int bank = 0; bank < 8; bank++) begin
        for (int line = 0; line < 64; line++)
          lines[bank].push_back(line);
        lines[bank].shuffle();
      end

      // Filler of bank 1, one block of bank 3, twelve of bank 0
      for (int row = 0; row < 2; row++) begin
        int banks[3] = '{4 * row + 1, 4 * row + 3, 4 * row};
        int counts[3] = '{360, 5, 60};

        foreach (banks[k]) begin
          int mx;
          int my;

          park_tile(banks[k], lines[banks[k]][row], mx, my);
          if (k == 1)
            waiting_id[row] = id;
          for (int p = 0; p < counts[k]; p++) begin
            role[id] = banks[k];
            f.add(tile_prim(id++, mx, my));
          end
        end
        stretch_end[row] = f.prims.size();
      end
      f.predict();
      foreach (f.hit_count[p])
        if (f.hit_count[p] != 1) begin
          fail($sformatf("round robin primitive %0d touches %0d macro-tiles, not one", p, f.hit_count[p]));
          break;
        end

      configure(f);
      prim_mark = prim.accepted;
      start_frame(f);
      foreach (stretch_end[row]) begin
        longint start;
        longint released;
        int     quiet = 0;
        int     ahead = 0;
        bit     found = 0;

        // Hold the write master until bank 0 stalls the stream
        memory.set_pressure(0, 0, 0, 0);
        repeat (2) @(posedge bus.core_clk);
        for (int p = first; p < stretch_end[row]; p++)
          prim.push(f.prims[p]);
        repeat (1000) @(posedge bus.core_clk);
        if (prim.accepted - prim_mark >= stretch_end[row])
          fail($sformatf("round robin row %0d: every primitive taken while the write master was held", row));

        // Release slowly and drain
        released = memory.log.size();
        memory.set_pressure(8, 8, 0, 0);
        start = bus.core_cycle;
        while ((quiet < 16 || prim.accepted - prim_mark < stretch_end[row]) && bus.core_cycle - start < 6000) begin
          @(posedge bus.core_clk);
          if (bus.m_axi_awvalid === 1'b0 && bus.m_axi_wvalid === 1'b0)
            quiet++;
          else
            quiet = 0;
        end
        if (quiet < 16)
          fail($sformatf("round robin row %0d: the write master did not drain after the release", row));
        memory.set_pressure(100, 100, 0, 0);

        // Blocks of bank 0 written ahead of bank 3's
        for (int w = released; w < memory.log.size(); w++) begin
          logic [511:0] data = memory.log[w].data;
          int           entry_id = int'(data[31:0]);

          if (!f.in_list_region(memory.log[w].addr) || data[510:508] == 0 || !role.exists(entry_id))
            continue;
          if (entry_id == waiting_id[row]) begin
            found = 1;
            break;
          end
          if (role[entry_id] == 4 * row)
            ahead++;
        end
        if (!found)
          fail($sformatf("round robin row %0d: the block of bank %0d was not written after the release", row,
                         4 * row + 3));
        else if (ahead > 1)
          fail($sformatf("round robin row %0d: bank %0d granted %0d times while the block of bank %0d waited", row,
                         4 * row, ahead, 4 * row + 3));
        $display("[%0t] %s, row %0d: %0d blocks of bank %0d ahead of the waiting block of bank %0d", $time, f.name,
                 row, ahead, 4 * row, 4 * row + 3);
        first = stretch_end[row];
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

    // REFUSED AND ITS ENABLE
    // An empty frame stays busy until its token is pushed, so each START
    // below meets a running frame.
    task refused_events();
      frame        f;
      int          refusals;

      reg_write(REG_IRQ_STATUS, IRQ_ALL);
      reg_write(REG_IRQ_ENABLE, 32'h10);
      f = new_frame("frame with refused START writes");
      f.predict();
      configure(f);
      start_frame(f);
      expect_refused(0, "accepted START");

      // Writes that must leave REFUSED clear. 0x804 is out of range but has
      // the word offset of CTRL.
      reg_write(REG_CTRL, 32'hFFFFFFFE);
      reg_write(12'h044, 32'h1, RESP_SLVERR);
      reg_write(12'h804, 32'h1, RESP_SLVERR);
      reg_write(REG_ID, 32'h1, RESP_SLVERR);
      reg_write(REG_STATUS, 32'h1, RESP_SLVERR);
      expect_refused(0, "CTRL without START, and SLVERR to other addresses, during a frame");
      if (bus.irq !== 1'b0)
        fail("irq high after writes that do not refuse a START");

      // START while busy, with only REFUSED enabled
      refusals = regs.refusals;
      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
      if (regs.refusals != refusals + 1)
        fail("the refused START was not seen on B");
      if (regs.refusal_irq_before !== 1'b0 || regs.refusal_irq !== 1'b1)
        fail($sformatf("irq %b before and %b in the cycle of the refused START's response, expected 0 then 1",
                       regs.refusal_irq_before, regs.refusal_irq));
      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused during a frame");

      // irq follows REFUSED only while its enable is set
      reg_write(REG_IRQ_ENABLE, 32'h0F);
      repeat (3) @(posedge bus.reg_clk);
      if (bus.irq !== 1'b0)
        fail("irq high with REFUSED set and only other events enabled");
      reg_write(REG_IRQ_ENABLE, 32'h10);
      repeat (3) @(posedge bus.reg_clk);
      if (bus.irq !== 1'b1)
        fail("irq low with REFUSED set, enabled after the event");

      // Write 1 to clear; a 0 in bit 4 keeps it
      reg_write(REG_IRQ_STATUS, 32'h0F);
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h10, "REFUSED after writes with bit 4 clear");
      if (bus.irq !== 1'b1)
        fail("irq low after writes with bit 4 clear");
      reg_write(REG_IRQ_STATUS, 32'h10);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing REFUSED");
      if (bus.irq !== 1'b0)
        fail("irq high after REFUSED was cleared");

      // Status read and refused START in one cycle, and the read one cycle
      // behind. The bench checks at the ports that the handshakes fell as
      // planned, since the outcome depends on exactly that cycle.
      for (int k = 0; k < 3; k++) begin
        bit          was_set = (k == 2);
        int          lag = (k == 1);
        bit          expected = was_set || lag == 1;
        longint      request_sample;
        logic [1:0]  resp;
        logic [1:0]  read_resp;
        logic [31:0] seen;
        int          gap = regs.gap_percent;

        if (was_set)
          reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
        reg_expect(REG_IRQ_STATUS, 32'(was_set) << IRQ_REFUSED, "IRQ_STATUS before a read beside a refused START");
        regs.gap_percent = 0;
        request_sample = regs.sample;
        fork
          regs.write(REG_CTRL, 32'h1, resp);
          begin
            repeat (lag) @(posedge bus.reg_clk);
            regs.read(REG_IRQ_STATUS, seen, read_resp);
          end
        join
        regs.gap_percent = gap;
        if (regs.aw_sample <= request_sample || regs.w_sample != regs.aw_sample ||
            regs.ar_sample != regs.aw_sample + lag)
          fail($sformatf("status read meant %0d cycles behind a START: AW, W and AR handshakes %0d, %0d and %0d cycles after the request",
                         lag, regs.aw_sample - request_sample, regs.w_sample - request_sample,
                         regs.ar_sample - request_sample));
        if (resp !== RESP_SLVERR)
          fail($sformatf("START during a frame beside a status read answered %b", resp));
        if (read_resp !== RESP_OKAY || seen !== 32'(expected) << IRQ_REFUSED)
          fail($sformatf("IRQ_STATUS read %0d cycles behind a refused START, REFUSED %b before it: %h, response %b, expected %h",
                         lag, was_set, seen, read_resp, 32'(expected) << IRQ_REFUSED));
        reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused beside a status read");
        reg_write(REG_IRQ_STATUS, 32'h10);
      end

      // A START with every bit set, refused with REFUSED masked
      reg_write(REG_IRQ_ENABLE, 32'h0F);
      reg_write(REG_CTRL, 32'hFFFFFFFF, RESP_SLVERR);
      if (regs.refusal_irq !== 1'b0)
        fail("irq rose with a refused START while REFUSED was not enabled");
      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused with REFUSED masked");
      if (bus.irq !== 1'b0)
        fail("irq high with REFUSED masked");

      // DONE and REFUSED are cleared apart
      push_frame(f);
      wait_done(f.name, 20000);
      reg_expect(REG_IRQ_STATUS, 32'h11, "IRQ_STATUS at the end of a frame with a refused START");
      reg_write(REG_IRQ_STATUS, 32'h10);
      reg_expect(REG_IRQ_STATUS, 32'h01, "IRQ_STATUS after clearing REFUSED alone");
      check_frame(f);

      // A START right behind an accepted one, pending or just taken
      f = new_frame("frame with a second START behind its own");
      f.predict();
      configure(f);
      start_frame(f);
      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
      expect_refused(1, "second of two START writes back to back");
      push_frame(f);
      wait_done(f.name, 20000);
      check_frame(f);
      reg_write(REG_IRQ_ENABLE, 32'h1);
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
      reg_write(REG_IRQ_ENABLE, 32'h1E);
      repeat (3) @(posedge bus.reg_clk);
      if (bus.irq !== 1'b0)
        fail("irq high with DONE set and only other events enabled");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      repeat (3) @(posedge bus.reg_clk);
      if (bus.irq !== 1'b1)
        fail("irq low with DONE set and enabled");
      reg_write(REG_IRQ_STATUS, 32'h1E);
      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing other bits");
      check_frame(f);
      refused_events();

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
      reg_expect(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE of ones");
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
      expect_refused(0, "SLVERR to unmapped and read-only addresses");
      reg_read(12'h003, data);
      if (data[31:8] !== ID_FIXED)
        fail($sformatf("address 0x003 reads %h, not ID", data));
      foreach (values[addr])
        if (addr != REG_IRQ_ENABLE)
          reg_expect(12'(addr), values[addr], "register after refused writes");

      // Read and write of one register in one cycle: the read returns the old value
      for (int k = 0; k < 6; k++) begin
        logic [31:0] old_value = 32'(random.below(32));
        logic [31:0] new_value = old_value ^ 32'h1F;
        logic [11:0] addr = (k % 2) ? REG_IRQ_ENABLE : REG_LIST_LIMIT;
        logic [31:0] mask = (k % 2) ? 32'h1F : 32'h0FFFFFFF;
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

      open_run(16, 8);
      reg_write(REG_IRQ_ENABLE, 32'h1F);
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
        if (data[4:0] !== {round == 0, 4'b1000})
          fail($sformatf("IRQ_STATUS %h after an aborted frame, expected ABORTED, and REFUSED where a START met the reset",
                         data));
        if (bus.irq !== 1'b1)
          fail("irq low after ABORTED");
        reg_expect(REG_LIST_BASE_LO, {f.list_base[31:6], 6'd0}, "LIST_BASE_LO kept through core reset");
        reg_expect(REG_SCREEN, {3'd0, f.height[12:0], 3'd0, f.width[12:0]}, "SCREEN kept through core reset");
        reg_expect(REG_BLOCKS_USED, 0, "BLOCKS_USED after core reset");
        reg_expect(REG_ENTRIES_DROPPED, 0, "ENTRIES_DROPPED after core reset");
        reg_expect(REG_PRIMS_DISCARDED, 0, "PRIMS_DISCARDED after core reset");
        reg_write(REG_IRQ_STATUS, 32'hF);
        expect_refused(round == 0, "after a write of 1 to the other bits");
        reg_write(REG_IRQ_STATUS, 32'h10);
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
      // moves from before the reset to after its release. A second START
      // follows on the bus at once and meets the first pending, running or
      // being aborted. Each START either is accepted and ends in ABORTED
      // or a running frame, or is refused and sets REFUSED.
      memory.set_pressure(100, 100, 0, 2);
      prim.gap_percent = 0;
      for (int offset = -12; offset < 27; offset++) begin
        realtime    start_times[2];
        logic [1:0] responses[2];
        bit         accepted[2];
        realtime    reset_time;
        realtime    release_time;
        int         length = 16 + ((offset + 12) % 3);
        bit         running;
        bit         aborted_expected = 0;
        bit         running_expected = 0;
        bit         refused_expected = 0;
        string      outcome[2];

        f = new_frame($sformatf("frame after START at reset offset %0d", offset));
        f.predict();
        configure(f);
        frame_mark = memory.log.size();
        @(posedge bus.reg_clk);
        fork
          begin
            repeat (30) @(posedge bus.core_clk);
            foreach (responses[k]) begin
              regs.write(REG_CTRL, 32'h1, responses[k]);
              start_times[k] = regs.write_time;
            end
          end
          begin
            repeat (30 - offset) @(posedge bus.core_clk);
            reset_time = $realtime + 2 * period_ns;
            release_time = reset_time + length * period_ns;
            core_reset(length, 1);
          end
        join
        foreach (responses[k]) begin
          accepted[k] = (responses[k] === RESP_OKAY);
          outcome[k] = accepted[k] ? "accepted" : "refused";
          if (responses[k] !== RESP_OKAY && responses[k] !== RESP_SLVERR)
            fail($sformatf("START around a core reset answered %b", responses[k]));
          if (accepted[k] && start_times[k] >= reset_time + 8 * period_ns && start_times[k] < release_time)
            fail($sformatf("START accepted %0.1f core cycles into a core reset",
                           (start_times[k] - reset_time) / period_ns));
          if (!accepted[k])
            refused_expected = 1;
          else if (start_times[k] < release_time - period_ns / 4)
            aborted_expected = 1;
          else
            running_expected = 1;
        end
        $display("[%0t] START %s and START %s, %0.1f and %0.1f core cycles from a core reset of %0d cycles", $time,
                 outcome[0], outcome[1], (start_times[0] - reset_time) / period_ns,
                 (start_times[1] - reset_time) / period_ns, length);

        // The first START is refused only inside the reset, and so is the
        // second unless the first was accepted
        foreach (responses[k])
          if (!accepted[0] && !accepted[k] &&
              (start_times[k] < reset_time - period_ns / 4 || start_times[k] > release_time + 12 * period_ns))
            fail($sformatf("START refused %0.1f core cycles from a core reset of %0d cycles, core idle",
                           (start_times[k] - reset_time) / period_ns, length));

        // No frame ends between two writes closer than the shortest core reset
        if (accepted[0] && accepted[1] && start_times[1] - start_times[0] < 16 * period_ns)
          fail($sformatf("second START accepted %0.1f core cycles behind an accepted one",
                         (start_times[1] - start_times[0]) / period_ns));

        while ($realtime < release_time + 16 * period_ns)
          @(posedge bus.reg_clk);
        reg_read(REG_STATUS, data);
        running = data[STATUS_BUSY];
        if (data[STATUS_CORE_RESET])
          fail($sformatf("STATUS %h well after a core reset", data));
        reg_read(REG_IRQ_STATUS, data);
        if (data[IRQ_DONE])
          fail($sformatf("IRQ_STATUS %h: DONE without an end-of-frame token", data));
        if (data[IRQ_ABORTED] !== aborted_expected || running !== running_expected ||
            data[IRQ_REFUSED] !== refused_expected)
          fail($sformatf("START %s and START %s, %0.1f and %0.1f core cycles from a core reset of %0d cycles: STATUS BUSY %b, IRQ_STATUS %h, expected BUSY %b, ABORTED %b, REFUSED %b",
                         outcome[0], outcome[1], (start_times[0] - reset_time) / period_ns,
                         (start_times[1] - reset_time) / period_ns, length, running, data, running_expected,
                         aborted_expected, refused_expected));
        reg_write(REG_IRQ_STATUS, IRQ_ALL);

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
      reg_write(REG_IRQ_ENABLE, 32'h1F);
      start_frame(f);
      foreach (f.prims[p])
        prim.push(f.prims[p]);
      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused before a register reset");
      if (bus.irq !== 1'b1)
        fail("irq low with REFUSED set and enabled");
      repeat (150) @(posedge bus.core_clk);
      reg_reset(8);
      reg_read(REG_ID, data);
      if (data[31:8] !== ID_FIXED)
        fail($sformatf("ID read in the first cycle after a register reset returned %h", data));
      if (bus.irq !== 1'b0)
        fail("irq high after a register reset");
      for (int k = 3; k < 11; k++)
        reg_expect(cleared[k], 0, "register after register reset");
      reg_read(REG_STATUS, data);
      if (data[STATUS_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h: the running frame is not busy after a register reset", data));
      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused after a register reset");
      if (bus.irq !== 1'b0)
        fail("irq high with REFUSED set and IRQ_ENABLE cleared by the register reset");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      prim.push(make_eof());
      wait_done(f.name, 100000);
      check_frame(f);

      // Refused START with its write handshake 1 to 4 reg cycles before the
      // first cycle of a register reset. Each gets SLVERR before the reset,
      // with REFUSED already raising irq, or no response, because the reset
      // took the slave first. Either way the reset clears REFUSED and its
      // enable.
      f = new_frame("frame through refused START writes and register resets");
      f.predict();
      configure(f);
      start_frame(f);
      begin
        int answered = 0;
        int lost = 0;

        for (int lead = 1; lead <= 4; lead++) begin
          int    refusals = regs.refusals;
          string outcome;

          reg_write(REG_IRQ_ENABLE, 32'h10);
          fork
            regs.write(REG_CTRL, 32'h1, resp);
            begin
              wait (bus.s_axil_awvalid === 1'b1 && bus.s_axil_awready === 1'b1);
              repeat (lead - 1) @(posedge bus.reg_clk);
              reg_reset(8);
            end
          join
          if (regs.reset_sample - regs.aw_sample != lead)
            fail($sformatf("START meant %0d cycles before a register reset: AW handshake %0d cycles before it",
                           lead, regs.reset_sample - regs.aw_sample));
          if (regs.write_aborted) begin
            lost++;
            outcome = "no response";
          end
          else begin
            answered++;
            outcome = $sformatf("response %b, irq %b", resp, regs.refusal_irq);
            if (resp !== RESP_SLVERR)
              fail($sformatf("START %0d cycles before a register reset, during a frame, answered %b", lead, resp));
            else if (regs.refusals != refusals + 1 || regs.refusal_irq !== 1'b1)
              fail($sformatf("START refused %0d cycles before a register reset: irq %b in the cycle of its response, REFUSED enabled",
                             lead, regs.refusal_irq));
          end
          $display("[%0t] START %0d reg cycles before a register reset: %s", $time, lead, outcome);
          reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a register reset behind a refused START");
          reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a register reset behind a refused START");
          if (bus.irq !== 1'b0)
            fail($sformatf("irq high after a register reset %0d cycles behind a refused START", lead));
        end
        if (answered == 0 || lost == 0)
          fail("the register reset did not fall both before and after the response of a refused START");
      end
      reg_write(REG_IRQ_ENABLE, 32'h1);
      push_frame(f);
      wait_done(f.name, 20000);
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
        reg_write(REG_IRQ_ENABLE, 32'h1F);
        start_frame(f);
        reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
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

    // TEST: ROW BURSTS
    // Footprints inside the throughput claim that put as many of their
    // macro-tiles as one window allows into one row of banks. A shape is
    // named by its macro-tiles in the origin's row and in the row below,
    // each run from the origin's column to the right.
    function logic [255:0] burst_prim(input int id, input int top, input int bottom, input int mx, input int my);
      int x = 128 * mx;
      int y = 128 * my;
      int a = int'(random.below(8));
      int b = int'(random.below(8));
      int c = int'(random.below(8));
      int d = int'(random.below(8));
      int pixels[6];
      int v[6];

      // The row below is reached only left of x = 128, so (1,1) fails the first level
      if (bottom == 1)
        pixels = '{x + 20 + a, y + 20 + b, x + 430 - c, y + 20 + d, x + 100, y + 134};
      else if (bottom == 2)
        pixels = '{x + 20 + a, y + 20 + b, x + 360 - a, y + 20, x + 20, y + 236 - b};
      else
        pixels = '{x + 20 + a, y + 20 + b, x + 128 * top - 22 - c, y + 25 + d, x + 25 + d, y + 110 - c};
      for (int k = 0; k < 6; k++)
        v[k] = raw(pixels[k]);
      if (id % 2 == 1)
        return make_prim(id, v[0], v[1], v[4], v[5], v[2], v[3]);
      return make_prim(id, v[0], v[1], v[2], v[3], v[4], v[5]);
    endfunction

    // Macro-tiles that a burst primitive at (mx, my) must touch, as m = 32*my + mx
    function bit burst_hits_match(input logic [255:0] item, input int top, input int bottom, input int mx,
                                  input int my);
      ref_hit_t hits[$];
      bit       discard;
      bit       wanted[MACRO_TILES];

      foreach (wanted[mt])
        wanted[mt] = 0;
      for (int dx = 0; dx < top; dx++)
        wanted[32 * my + mx + dx] = 1;
      for (int dx = 0; dx < bottom; dx++)
        wanted[32 * (my + 1) + mx + dx] = 1;
      bin_primitive(item, 4096, 2048, discard, hits);
      if (discard || hits.size() != top + bottom)
        return 0;
      foreach (hits[h])
        if (!wanted[hits[h].mt])
          return 0;
      return first_level_count(item, 4096, 2048) == top + bottom;
    endfunction

    // One stream of a shape, held on one window or moved in raster order
    // with 32 primitives on each footprint
    task burst_stream(input int top, input int bottom, input bit moving);
      frame   f;
      string  tag = $sformatf("row_burst_%0d_%0d_held", top, bottom);
      int     step_x = (top + bottom <= 2) ? 2 : 4;
      int     step_y = (bottom == 0) ? 1 : 2;
      int     across = 32 / step_x;
      int     origins = across * (16 / step_y);
      int     held_mx = step_x * int'(random.below(across));
      int     held_my = 2 * int'(random.below(8));
      int     misses = 0;
      real    prims_rate;
      real    entries_rate;
      longint first;
      longint last;

      if (moving)
        tag = $sformatf("row_burst_%0d_%0d_moving", top, bottom);
      f = new_frame($sformatf("%s (%0d in one row, %0d in the other)", tag, top, bottom));
      f.list_limit = 28'hFFFFFFF;
      for (int p = 0; p < 12288; p++) begin
        int           mx = held_mx;
        int           my = held_my;
        logic [255:0] item;

        if (moving) begin
          int k = (p / 32) % origins;
          mx = (k % across) * step_x;
          my = (k / across) * step_y;
        end
        item = burst_prim(p + 1, top, bottom, mx, my);
        if (!burst_hits_match(item, top, bottom, mx, my)) begin
          if (misses == 0)
            fail($sformatf("%s: primitive %0d at (%0d, %0d) does not touch exactly its footprint", f.name, p, mx, my));
          misses++;
        end
        f.add(item);
      end
      f.predict();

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
      if (prims_rate < 950.0 || entries_rate < 950.0 * lanes)
        fail($sformatf("%s: %0.1f primitives and %0.1f entries for each of %0d lanes a kcycle, below 950", f.name,
                       prims_rate, entries_rate / lanes, lanes));
    endtask

    task test_row_burst();
      int tops[$];
      int bottoms[$];

      open_run();
      if (lanes == 5) begin
        tops = '{4, 3};
        bottoms = '{1, 2};
      end
      else begin
        tops = '{lanes};
        bottoms = '{0};
      end
      foreach (tops[s]) begin
        burst_stream(tops[s], bottoms[s], 0);
        burst_stream(tops[s], bottoms[s], 1);
      end
    endtask

    // TEST: VALIDS AT RESET ENTRY
    // Edge 0 is the clock edge after which the reset port falls, so edge 1
    // is the first to sample it low. The valids of the AXI4 master and of
    // the AXI4-Lite slave are sampled in the cycle that begins at each edge
    // of the reset.

    // A frame whose block writes meet WREADY low, and AWREADY low as well
    // when aw_percent is 0
    task core_reset_valids(input string name, input int aw_percent);
      frame        f;
      frame        next;
      int          held = 0;
      longint      start;
      string       aw_high = "";
      string       w_high = "";
      logic [31:0] data;

      f = new_frame(name);
      next = new_frame($sformatf("frame after %s", name));
      for (int p = 0; p < 400; p++)
        f.add(tile_prim(p, 0, 0));
      for (int p = 0; p < 60; p++)
        next.add(random_prim(7000 + p, 4096, 2048));
      f.predict();
      next.predict();
      configure(f);
      memory.set_pressure(aw_percent, 0, 0, 0);
      start_frame(f);
      push_frame(f);

      // Valids held for eight cycles
      start = bus.core_cycle;
      while (held < 8 && bus.core_cycle - start < 20000) begin
        @(negedge bus.core_clk);
        if (bus.m_axi_wvalid === 1'b1 && (aw_percent > 0 || bus.m_axi_awvalid === 1'b1))
          held++;
        else
          held = 0;
      end
      if (held < 8)
        fail($sformatf("%s: the write valids were not held before the reset", name));

      fork
        core_reset(16, 1, next);
        begin
          @(posedge bus.core_clk);
          for (int edge_number = 1; edge_number <= 16; edge_number++) begin
            @(posedge bus.core_clk);
            @(negedge bus.core_clk);
            if (edge_number == 1 && bus.core_rst_n !== 1'b0)
              fail($sformatf("%s: core_rst_n %b after the first edge of the reset", name, bus.core_rst_n));
            if (bus.m_axi_awvalid !== 1'b0)
              aw_high = {aw_high, $sformatf(" E%0d", edge_number)};
            if (bus.m_axi_wvalid !== 1'b0)
              w_high = {w_high, $sformatf(" E%0d", edge_number)};
          end
        end
      join
      memory.set_pressure(100, 100, 0, 0);
      frame_mark = memory.log.size();
      if (aw_high != "")
        fail($sformatf("%s: m_axi_awvalid high in the cycles that begin at%s, E1 being the first edge that samples core_rst_n low",
                       name, aw_high));
      if (w_high != "")
        fail($sformatf("%s: m_axi_wvalid high in the cycles that begin at%s, E1 being the first edge that samples core_rst_n low",
                       name, w_high));
      $display("[%0t] %s: core reset of 16 cycles, awvalid high at [%s ], wvalid high at [%s ]", $time, name,
               aw_high, w_high);

      // The aborted frame is reported and a fresh one runs
      repeat (8) @(posedge bus.reg_clk);
      reg_read(REG_IRQ_STATUS, data);
      if (data[4:0] !== 5'b01000)
        fail($sformatf("%s: IRQ_STATUS %h after the reset, expected ABORTED alone", name, data));
      reg_write(REG_IRQ_STATUS, IRQ_ALL);
      configure(next);
      prim_mark = prim.accepted;
      start_frame(next);
      prim.push(make_eof());
      wait_done(next.name, 100000);
      check_frame(next);
    endtask

    // A register write or read answered while the master holds BREADY or
    // RREADY low
    task reg_reset_valids(input bit is_write);
      string       name = "s_axil_rvalid";
      string       high = "";
      bit          aw_done = 0;
      bit          w_done = 0;
      bit          ar_done = 0;
      int          held = 0;
      int          waited = 0;
      logic [31:0] data;

      if (is_write) begin
        name = "s_axil_bvalid";
        bus.s_axil_awaddr <= REG_LIST_LIMIT;
        bus.s_axil_wdata <= 32'h0ABCDEF;
        bus.s_axil_wstrb <= 4'hF;
        bus.s_axil_awvalid <= 1;
        bus.s_axil_wvalid <= 1;
        bus.s_axil_bready <= 0;
      end
      else begin
        bus.s_axil_araddr <= REG_ID;
        bus.s_axil_arvalid <= 1;
        bus.s_axil_rready <= 0;
      end

      // Response held for three cycles
      while (held < 3 && waited < 50) begin
        @(posedge bus.reg_clk);
        waited++;
        if (bus.s_axil_awvalid && bus.s_axil_awready) begin
          aw_done = 1;
          bus.s_axil_awvalid <= 0;
        end
        if (bus.s_axil_wvalid && bus.s_axil_wready) begin
          w_done = 1;
          bus.s_axil_wvalid <= 0;
        end
        if (bus.s_axil_arvalid && bus.s_axil_arready) begin
          ar_done = 1;
          bus.s_axil_arvalid <= 0;
        end
        if ((is_write ? bus.s_axil_bvalid : bus.s_axil_rvalid) === 1'b1)
          held++;
        else
          held = 0;
      end
      if (held < 3)
        fail($sformatf("%s was not held before the register reset (AW %b, W %b, AR %b)", name, aw_done, w_done,
                       ar_done));
      bus.s_axil_awvalid <= 0;
      bus.s_axil_wvalid <= 0;
      bus.s_axil_arvalid <= 0;

      fork
        reg_reset(8);
        begin
          @(posedge bus.reg_clk);
          for (int edge_number = 1; edge_number <= 8; edge_number++) begin
            @(posedge bus.reg_clk);
            @(negedge bus.core_clk);
            if (edge_number == 1 && bus.reg_rst_n !== 1'b0)
              fail($sformatf("reg_rst_n %b after the first edge of the register reset", bus.reg_rst_n));
            if ((is_write ? bus.s_axil_bvalid : bus.s_axil_rvalid) !== 1'b0)
              high = {high, $sformatf(" R%0d", edge_number)};
          end
        end
      join
      if (high != "")
        fail($sformatf("%s high in the reg_clk cycles that begin at%s, R1 being the first edge that samples reg_rst_n low",
                       name, high));
      $display("[%0t] register reset of 8 cycles with %s held: high at [%s ]", $time, name, high);

      // Accesses in the first cycles after the reset
      reg_read(REG_ID, data);
      if (data[31:8] !== ID_FIXED)
        fail($sformatf("ID read after a register reset with %s held returned %h", name, data));
      reg_expect(REG_LIST_LIMIT, 0, $sformatf("LIST_LIMIT after a register reset with %s held", name));
      reg_write(REG_LIST_LIMIT, 32'h0123456);
      reg_expect(REG_LIST_LIMIT, 32'h0123456, $sformatf("LIST_LIMIT written after a register reset with %s held",
                                                        name));
      reg_write(REG_IRQ_ENABLE, 32'h1);
    endtask

    task test_reset_valids();
      open_run(16, 8);
      core_reset_valids("core reset with WREADY low", 100);
      core_reset_valids("core reset with AWREADY and WREADY low", 0);
      reg_reset_valids(1);
      reg_reset_valids(0);
    endtask

    // TEST: WRITES MET BY A REGISTER RESET
    // Each write completes its AW and W handshake at edge R0, and reg_rst_n
    // is driven low just after R0 for 8 cycles, so that R1 to R8 sample it
    // low. Cycle k begins at edge Rk. Counting as the bench's other reset
    // checks do, the register logic is in reset in cycles 3 to 10.
    localparam int SPAN = 16;                // cycles recorded, R0 to R15

    task write_into_reset(input string name, input logic [11:0] addr, input logic [31:0] data,
                          output logic [SPAN-1:0] bvalid_seen, output logic [SPAN-1:0] irq_seen,
                          output logic [31:0] irq_status, output logic [31:0] status,
                          output longint r0_cycle);
      logic [SPAN-1:0] reset_seen;
      int              waited = 0;
      string           reset_text = "";
      string           bvalid_text = "";
      string           irq_text = "";
      string           irq_high = "";
      string           bvalid_bad = "";
      string           irq_bad = "";

      bvalid_seen = 'x;
      irq_seen = 'x;
      irq_status = 'x;
      status = 'x;
      r0_cycle = 0;

      // Write offered with BREADY high
      bus.s_axil_awaddr <= addr;
      bus.s_axil_wdata <= data;
      bus.s_axil_wstrb <= 4'hF;
      bus.s_axil_awvalid <= 1;
      bus.s_axil_wvalid <= 1;
      bus.s_axil_bready <= 1;
      do begin
        @(posedge bus.reg_clk);
        waited++;
      end while (!(bus.s_axil_awready === 1'b1 && bus.s_axil_wready === 1'b1) && waited < 20);
      if (bus.s_axil_awready !== 1'b1 || bus.s_axil_wready !== 1'b1) begin
        fail($sformatf("%s: no AW and W handshake within 20 reg cycles", name));
        bus.s_axil_awvalid <= 0;
        bus.s_axil_wvalid <= 0;
        bus.s_axil_bready <= 0;
        return;
      end

      // The master is reset with the slave and drops its valids at once
      r0_cycle = bus.core_cycle;
      bus.reg_rst_n <= 0;
      bus.s_axil_awvalid <= 0;
      bus.s_axil_wvalid <= 0;
      bus.s_axil_bready <= 0;

      fork
        for (int k = 0; k < SPAN; k++) begin
          if (k > 0)
            @(posedge bus.reg_clk);
          if (k == 8)
            bus.reg_rst_n <= 1;
          @(negedge bus.core_clk);
          reset_seen[k] = bus.reg_rst_n;
          bvalid_seen[k] = bus.s_axil_bvalid;
          irq_seen[k] = bus.irq;
        end

        // Reads from the first cycle after R9, the first edge that samples reg_rst_n high
        begin
          repeat (9) @(posedge bus.reg_clk);
          reg_read(REG_IRQ_STATUS, irq_status);
          reg_read(REG_STATUS, status);
        end
      join
      irq_enable = 0;

      for (int k = 0; k < SPAN; k++) begin
        reset_text = {reset_text, $sformatf("%b", reset_seen[k])};
        bvalid_text = {bvalid_text, $sformatf("%b", bvalid_seen[k])};
        irq_text = {irq_text, $sformatf("%b", irq_seen[k])};
        if (irq_seen[k] !== 1'b0)
          irq_high = {irq_high, $sformatf(" R%0d", k)};
        if (k >= 1 && k <= 10 && bvalid_seen[k] !== 1'b0)
          bvalid_bad = {bvalid_bad, $sformatf(" R%0d", k)};
        if (k >= 3 && k <= 10 && irq_seen[k] !== 1'b0)
          irq_bad = {irq_bad, $sformatf(" R%0d", k)};
      end
      $display("[%0t] %s into a register reset, cycles R0 to R%0d: reg_rst_n %s, s_axil_bvalid %s, irq %s",
               $time, name, SPAN - 1, reset_text, bvalid_text, irq_text);
      $display("[%0t] %s into a register reset: irq high in [%s ], IRQ_STATUS %h and STATUS %h after it", $time,
               name, irq_high, irq_status, status);

      // Checks
      if (reset_seen !== {{(SPAN - 8){1'b1}}, 8'h00})
        fail($sformatf("%s: reg_rst_n %s in cycles R0 to R%0d, expected low in R0 to R7 only", name, reset_text,
                       SPAN - 1));
      if (bvalid_bad != "")
        fail($sformatf("%s: s_axil_bvalid high in cycles%s of the register reset", name, bvalid_bad));
      if (irq_bad != "")
        fail($sformatf("%s: irq high in cycles%s, in which the register logic is in reset (R3 to R10)", name,
                       irq_bad));
      if (irq_status !== 32'h0)
        fail($sformatf("%s: IRQ_STATUS %h after the register reset", name, irq_status));
    endtask

    // Core cycle of the running frame's given head table write, or -1 before it
    function longint head_write_cycle(input frame f, input int number);
      int seen = 0;
      for (int w = frame_mark; w < memory.log.size(); w++)
        if (f.in_head_region(memory.log[w].addr)) begin
          seen++;
          if (seen == number)
            return (memory.log[w].aw_cycle > memory.log[w].w_cycle) ? memory.log[w].aw_cycle : memory.log[w].w_cycle;
        end
      return -1;
    endfunction

    task test_reset_refused();
      frame            f;
      frame            timing;
      results_t        results;
      logic [SPAN-1:0] bvalid_seen;
      logic [SPAN-1:0] irq_seen;
      logic [31:0]     irq_status;
      logic [31:0]     status;
      longint          r0_cycle;
      longint          head_cycle;
      longint          to_last_b;
      longint          last_b;

      open_run(16, 8);
      memory.set_pressure(100, 100, 0, 0);

      // Refused START, the frame ending after the reset
      f = new_frame("frame through a refused START met by a register reset");
      for (int p = 0; p < 8; p++)
        f.add(random_prim(p, 4096, 2048));
      f.predict();
      configure(f);
      reg_write(REG_IRQ_ENABLE, 32'h10);
      start_frame(f);
      foreach (f.prims[p])
        prim.push(f.prims[p]);
      write_into_reset("refused START", REG_CTRL, 32'h1, bvalid_seen, irq_seen, irq_status, status, r0_cycle);
      if (status !== 32'h1)
        fail($sformatf("refused START: STATUS %h after the register reset, the running frame should show BUSY alone",
                       status));
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a register reset behind a refused START");
      prim.push(make_eof());
      wait_done(f.name, 20000);
      check_frame(f);

      // Time from the 16th head table write to the last B response, the
      // same in every frame with an always-ready memory
      timing = new_frame("frame timing the end of a frame");
      for (int p = 0; p < 8; p++)
        timing.add(random_prim(100 + p, 4096, 2048));
      timing.predict();
      configure(timing);
      prim_mark = prim.accepted;
      start_frame(timing);
      push_frame(timing);
      wait_done(timing.name, 20000);
      to_last_b = memory.last_b_cycle - head_write_cycle(timing, 16);
      check_frame(timing);
      $display("[%0t] %0d core cycles from the 16th head table write to the last B response", $time, to_last_b);

      // Refused START, the frame ending while reg_rst_n is low. The valids
      // are offered 6 core cycles ahead of R0, and the last B response is
      // aimed at 4 core cycles after R0, so that BUSY falls before R8.
      f = new_frame("frame that ends in a register reset behind a refused START");
      f.prims = timing.prims;
      f.predict();
      configure(f);
      reg_write(REG_IRQ_ENABLE, 32'h1F);
      start_frame(f);
      push_frame(f);
      do begin
        @(posedge bus.core_clk);
        head_cycle = head_write_cycle(f, 16);
      end while (head_cycle < 0);
      while (bus.core_cycle < head_cycle + to_last_b - 10)
        @(posedge bus.reg_clk);
      write_into_reset("refused START, frame ending in the reset", REG_CTRL, 32'h1, bvalid_seen, irq_seen,
                       irq_status, status, r0_cycle);
      last_b = memory.last_b_cycle - r0_cycle;
      $display("[%0t] last B response of the frame %0d core cycles after R0", $time, last_b);
      if (last_b < 1 || last_b > 8)
        fail($sformatf("%s: last B response %0d core cycles after R0, not inside the register reset as planned",
                       f.name, last_b));
      if (status !== 32'h0)
        fail($sformatf("%s: STATUS %h after the register reset, expected BUSY clear", f.name, status));
      done_mark = memory.log.size();
      if (!memory.idle())
        fail($sformatf("%s: %0d writes outstanding after BUSY fell", f.name, memory.outstanding));
      read_results(results);
      if (results.irq_status !== 32'h0)
        fail($sformatf("%s: IRQ_STATUS %h after the reset, DONE must not be raised", f.name, results.irq_status));
      results.irq_status[IRQ_DONE] = 1;
      void'(f.check(memory.log, frame_mark, done_mark, results));

      // Accepted START while idle; the frame waits for its token
      f = new_frame("frame started by a START met by a register reset");
      for (int p = 0; p < 8; p++)
        f.add(random_prim(200 + p, 4096, 2048));
      f.predict();
      configure(f);
      reg_write(REG_IRQ_ENABLE, 32'h1F);
      reg_expect(REG_STATUS, 0, "STATUS before a START met by a register reset");
      frame_mark = memory.log.size();
      foreach (f.prims[p])
        prim.push(f.prims[p]);
      write_into_reset("accepted START", REG_CTRL, 32'h1, bvalid_seen, irq_seen, irq_status, status, r0_cycle);
      if (irq_seen !== '0)
        fail($sformatf("accepted START: irq %b in cycles R0 to R%0d with no event", irq_seen, SPAN - 1));
      if (status !== 32'h1)
        fail($sformatf("accepted START: STATUS %h after the register reset; the START, taken before it, should show BUSY",
                       status));

      // IRQ_ENABLE written while REFUSED is set and masked
      reg_write(REG_IRQ_ENABLE, 32'h0F);
      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused with REFUSED masked");
      if (bus.irq !== 1'b0)
        fail("irq high with REFUSED masked");
      write_into_reset("IRQ_ENABLE write", REG_IRQ_ENABLE, 32'h10, bvalid_seen, irq_seen, irq_status, status,
                       r0_cycle);
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a register reset behind its own write");
      if (status !== 32'h1)
        fail($sformatf("IRQ_ENABLE write: STATUS %h after the register reset, the running frame should show BUSY alone",
                       status));
      prim.push(make_eof());
      wait_done(f.name, 20000);
      check_frame(f);
      reg_write(REG_IRQ_ENABLE, 32'h1);
    endtask

    // Settings that a test may leave changed, put back before the next
    // test of the same run
    function void restore_defaults();
      memory.set_pressure(100, 100, 0, 0);
      memory.error_percent = 0;
      memory.error_addresses.delete();
      memory.error_index = -1;
      prim.gap_percent = 0;
      prim.gap_max = 1;
      prim.flush();
      regs.gap_percent = 0;
    endfunction

    // SEQUENCE
    // A run takes one test or several, separated by commas, in turn
    task run(input string test_names);
      string names[$];
      int    from = 0;

      for (int k = 0; k <= test_names.len(); k++)
        if (k == test_names.len() || test_names[k] == ",") begin
          names.push_back(test_names.substr(from, k - 1));
          from = k + 1;
        end
      bus.core_rst_n <= 0;
      bus.reg_rst_n <= 0;
      fork
        prim.run();
        memory.run();
        regs.run();
        watch_irq();
      join_none
      foreach (names[k]) begin
        if (k > 0) begin
          restore_defaults();
          $display("[%0t] test %s", $time, names[k]);
        end
        case (names[k])
          "workload":   test_workload();
          "random":     test_random();
          "recovery":   test_recovery();
          "line_change": test_line_change();
          "limits":     test_limits();
          "park":       test_park();
          "direct_writeback": test_direct_writeback();
          "round_robin": test_round_robin();
          "overflow":   test_overflow();
          "errors":     test_errors();
          "core_reset": test_core_reset();
          "reg_reset":  test_reg_reset();
          "row_burst":  test_row_burst();
          "reset_valids": test_reset_valids();
          "reset_refused": test_reset_refused();
          default:      fail($sformatf("unknown test %s", names[k]));
        endcase
      end
    endtask
  endclass

endpackage
