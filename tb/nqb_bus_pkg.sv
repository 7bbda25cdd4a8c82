// Bus models of the testbench: primitive source, AXI4 write memory and AXI4-Lite master.
package nqb_bus_pkg;
  import nqb_tb_pkg::*;

  // PRIMITIVE SOURCE
  // Offers queued primitives with random gaps and records the cycle of each
  // handshake. It checks prim_ready around core resets.
  class prim_source;
    virtual nqb_tb_if bus;
    random_source random;
    int           gap_percent = 0;
    int           gap_max = 1;
    bit           hold = 0;                  // offer nothing while set
    logic [255:0] items[$];
    longint       accepted_cycles[$];        // one for each accepted item, in order
    longint       accepted = 0;
    int           gap_left = 0;
    int           reset_low = 0;
    int           reset_high = 0;

    function new(virtual nqb_tb_if tb_bus, input longint unsigned seed);
      bus = tb_bus;
      random = new(seed);
    endfunction

    function void push(input logic [255:0] item);
      items.push_back(item);
    endfunction

    // Upstream reset: the offer is withdrawn and the items stay queued
    function void withdraw();
      hold = 1;
      bus.prim_valid <= 0;
    endfunction

    function void resume();
      hold = 0;
      if (items.size() > 0) begin
        bus.prim_valid <= 1;
        bus.prim_data <= items[0];
      end
    endfunction

    function void flush();
      items.delete();
      withdraw();
    endfunction

    function void step();
      logic valid = bus.prim_valid;
      logic ready = bus.prim_ready;
      logic rst_n = bus.core_rst_n;

      if (!rst_n) begin
        reset_high = 0;
        reset_low++;
        if (reset_low > 3 && ready !== 1'b0)
          fail("prim_ready high during core reset");
      end
      else begin
        reset_low = 0;
        if (reset_high < 1000)
          reset_high++;
        if (reset_high <= 4 && ready !== 1'b0)
          fail($sformatf("prim_ready high %0d cycles after core reset", reset_high));
        if (reset_high > 3 && $isunknown(ready))
          fail("prim_ready unknown");
      end

      // Handshake
      if (rst_n && valid && ready) begin
        void'(items.pop_front());
        accepted_cycles.push_back(bus.core_cycle);
        accepted++;
        gap_left = (gap_percent > 0 && random.chance(gap_percent)) ? random.range(1, gap_max) : 0;
      end

      // Next offer: valid stays up until its handshake
      if (!(valid && !(rst_n && ready)) || hold) begin
        if (!hold && items.size() > 0 && gap_left == 0) begin
          bus.prim_valid <= 1;
          bus.prim_data <= items[0];
        end
        else begin
          bus.prim_valid <= 0;
          if (gap_left > 0)
            gap_left--;
        end
      end
    endfunction

    task run();
      forever begin
        @(posedge bus.core_clk);
        step();
      end
    endtask
  endclass

  // AXI4 WRITE MEMORY
  // Records every write in AW order, answers in order after a random delay,
  // and injects error responses. It is reset with the core.
  class memory_model;
    localparam int MAX_OUTSTANDING = 32;

    virtual nqb_tb_if bus;
    random_source random;

    // Settings
    int           aw_ready_percent = 100;
    int           w_ready_percent = 100;
    int           b_delay_min = 0;
    int           b_delay_max = 0;
    int           error_percent = 0;
    logic [39:0]  error_addresses[$];        // answered with SLVERR
    int           error_index = -1;          // log entry answered with DECERR

    // State
    write_t       log[$];
    int           outstanding = 0;           // AW accepted, B not yet accepted
    longint       last_b_cycle = 0;
    int           reset_low = 0;
    int           reset_high = 0;
    logic [39:0]  aw_queue[$];
    longint       aw_cycles[$];
    logic [511:0] w_queue[$];
    longint       w_cycles[$];
    int           b_queue[$];                // log entries awaiting B
    longint       b_due[$];
    logic         aw_wait = 0;
    logic [39:0]  aw_held = '0;
    logic         w_wait = 0;
    logic [511:0] w_held = '0;

    function new(virtual nqb_tb_if tb_bus, input longint unsigned seed);
      bus = tb_bus;
      random = new(seed);
    endfunction

    function void set_pressure(input int aw_percent, input int w_percent, input int delay_min,
                               input int delay_max);
      aw_ready_percent = aw_percent;
      w_ready_percent = w_percent;
      b_delay_min = delay_min;
      b_delay_max = delay_max;
    endfunction

    function bit idle();
      return outstanding == 0 && aw_queue.size() == 0 && w_queue.size() == 0;
    endfunction

    function bit settled();
      return reset_high > 3;
    endfunction

    function void pair_writes();
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        write_t entry;
        entry.addr = aw_queue.pop_front();
        entry.aw_cycle = aw_cycles.pop_front();
        entry.data = w_queue.pop_front();
        entry.w_cycle = w_cycles.pop_front();
        entry.resp = RESP_OKAY;
        foreach (error_addresses[k])
          if (error_addresses[k] == entry.addr)
            entry.resp = RESP_SLVERR;
        if (log.size() == error_index)
          entry.resp = RESP_DECERR;
        if (entry.resp == RESP_OKAY && error_percent > 0 && random.chance(error_percent))
          entry.resp = random.chance(50) ? RESP_SLVERR : RESP_DECERR;
        log.push_back(entry);
        b_queue.push_back(log.size() - 1);
        b_due.push_back(bus.core_cycle + random.range(b_delay_min, b_delay_max));
      end
    endfunction

    function void step();
      logic         awvalid = bus.m_axi_awvalid;
      logic         awready = bus.m_axi_awready;
      logic [39:0]  awaddr = bus.m_axi_awaddr;
      logic         wvalid = bus.m_axi_wvalid;
      logic         wready = bus.m_axi_wready;
      logic [511:0] wdata = bus.m_axi_wdata;
      logic         bvalid = bus.m_axi_bvalid;
      logic         bready = bus.m_axi_bready;

      if (!bus.core_rst_n) begin
        reset_high = 0;
        reset_low++;
        aw_queue.delete();
        aw_cycles.delete();
        w_queue.delete();
        w_cycles.delete();
        b_queue.delete();
        b_due.delete();
        outstanding = 0;
        aw_wait = 0;
        w_wait = 0;
        bus.m_axi_bvalid <= 0;
        bus.m_axi_bresp <= RESP_OKAY;
        // The logic is in reset from the third edge after the port is first
        // sampled low to the third edge after it is first sampled high, and
        // the port flops take the reset one stage earlier
        if (reset_low > 3 && (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0))
          fail($sformatf("AXI write master active during core reset: awvalid %b wvalid %b bready %b",
                         awvalid, wvalid, bready));
      end
      else begin
        reset_low = 0;
        if (reset_high < 1000)
          reset_high++;
        if (reset_high <= 4) begin
          if (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0)
            fail($sformatf("AXI write master active %0d cycles after core reset: awvalid %b wvalid %b bready %b",
                           reset_high, awvalid, wvalid, bready));
        end
        else begin
          // Protocol
          if (reset_high > 4 && bready !== 1'b1)
            fail("m_axi_bready low outside core reset");
          if ($isunknown(awvalid) || $isunknown(wvalid))
            fail("m_axi_awvalid or m_axi_wvalid unknown");
          if (aw_wait && (!awvalid || awaddr !== aw_held))
            fail($sformatf("AW changed before its handshake: held %h, now valid %b address %h", aw_held,
                           awvalid, awaddr));
          if (w_wait && (!wvalid || wdata !== w_held))
            fail("W changed before its handshake");

          // Address and data
          if (awvalid && awready) begin
            aw_queue.push_back(awaddr);
            aw_cycles.push_back(bus.core_cycle);
            outstanding++;
            if (outstanding > MAX_OUTSTANDING)
              fail($sformatf("%0d writes outstanding", outstanding));
          end
          if (wvalid && wready) begin
            w_queue.push_back(wdata);
            w_cycles.push_back(bus.core_cycle);
          end
          aw_wait = awvalid && !awready;
          aw_held = awaddr;
          w_wait = wvalid && !wready;
          w_held = wdata;
          pair_writes();

          // Response
          if (bvalid && bready) begin
            void'(b_queue.pop_front());
            void'(b_due.pop_front());
            outstanding--;
            last_b_cycle = bus.core_cycle;
          end
          if (b_queue.size() > 0 && b_due[0] <= bus.core_cycle) begin
            bus.m_axi_bvalid <= 1;
            bus.m_axi_bresp <= log[b_queue[0]].resp;
          end
          else begin
            bus.m_axi_bvalid <= 0;
            bus.m_axi_bresp <= RESP_OKAY;
          end
        end
      end

      // The interconnect is reset with the core
      bus.m_axi_awready <= bus.core_rst_n && random.chance(aw_ready_percent);
      bus.m_axi_wready <= bus.core_rst_n && random.chance(w_ready_percent);
    endfunction

    task run();
      forever begin
        @(posedge bus.core_clk);
        step();
      end
    endtask
  endclass

  // AXI4-LITE MASTER
  class register_master;
    virtual nqb_tb_if bus;
    random_source random;
    int           gap_percent = 0;           // chance of a gap in each valid and ready
    longint       write_cycle = 0;           // reg cycle of the last AW handshake
    realtime      write_time = 0;
    longint       read_cycle = 0;            // reg cycle of the last AR handshake
    bit           write_aborted = 0;         // the last write met a register reset
    bit           read_aborted = 0;
    bit           reset_next = 0;            // reg_rst_n falls at the next edge

    // Monitor
    int           reset_low = 0;
    int           reset_high = 0;
    int           aw_count = 0;
    int           w_count = 0;
    int           b_count = 0;
    int           ar_count = 0;
    int           r_count = 0;
    logic         b_wait = 0;
    logic [1:0]   b_held = '0;
    logic         r_wait = 0;
    logic [33:0]  r_held = '0;

    // Interrupt model
    longint       sample = 0;
    logic [11:0]  aw_addr = '0;
    logic [31:0]  w_data = '0;
    bit           aw_seen = 0;
    bit           w_seen = 0;
    logic [11:0]  ar_addr = '0;
    longint       ar_sample = 0;
    longint       aw_sample = 0;             // samples of the last AW and W handshakes
    longint       w_sample = 0;
    longint       reset_sample = 0;          // first sample of the last register reset
    bit           refused_model = 0;
    logic [4:0]   enable_model = '0;
    longint       model_changed = 0;         // last sample with a write in flight or a reset
    logic         irq_last = 0;
    bit           irq_reported = 0;          // one report for each time irq stays low
    int           refusals = 0;              // START writes answered with SLVERR
    logic         refusal_irq = 0;           // irq in the cycle of the last refusal's response
    logic         refusal_irq_before = 0;    // and in the cycle before it

    function new(virtual nqb_tb_if tb_bus, input longint unsigned seed);
      bus = tb_bus;
      random = new(seed);
    endfunction

    function bit settled();
      return reset_high > 3;
    endfunction

    function int gap();
      return (gap_percent > 0 && random.chance(gap_percent)) ? random.range(1, 3) : 0;
    endfunction

    task write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
      int aw_delay = gap();
      int w_delay = gap();
      bit aw_done = 0;
      bit w_done = 0;

      write_aborted = 0;
      resp = 2'bxx;
      forever begin
        bus.s_axil_awaddr <= addr;
        bus.s_axil_wdata <= data;
        bus.s_axil_wstrb <= 4'hF;
        bus.s_axil_awvalid <= !aw_done && aw_delay == 0;
        bus.s_axil_wvalid <= !w_done && w_delay == 0;
        bus.s_axil_bready <= aw_done && w_done && !(gap_percent > 0 && random.chance(gap_percent));
        @(posedge bus.reg_clk);
        if (!bus.reg_rst_n) begin
          write_aborted = 1;
          break;
        end
        if (bus.s_axil_awvalid && bus.s_axil_awready) begin
          aw_done = 1;
          write_cycle = bus.reg_cycle;
          write_time = $realtime;
        end
        if (bus.s_axil_wvalid && bus.s_axil_wready)
          w_done = 1;
        if (bus.s_axil_bready && bus.s_axil_bvalid) begin
          resp = bus.s_axil_bresp;
          break;
        end
        if (reset_next) begin
          write_aborted = 1;
          break;
        end
        if (aw_delay > 0)
          aw_delay--;
        if (w_delay > 0)
          w_delay--;
      end
      bus.s_axil_awvalid <= 0;
      bus.s_axil_wvalid <= 0;
      bus.s_axil_bready <= 0;
    endtask

    task read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      int ar_delay = gap();
      bit ar_done = 0;

      read_aborted = 0;
      data = 'x;
      resp = 2'bxx;
      forever begin
        bus.s_axil_araddr <= addr;
        bus.s_axil_arvalid <= !ar_done && ar_delay == 0;
        bus.s_axil_rready <= ar_done && !(gap_percent > 0 && random.chance(gap_percent));
        @(posedge bus.reg_clk);
        if (!bus.reg_rst_n) begin
          read_aborted = 1;
          break;
        end
        if (bus.s_axil_arvalid && bus.s_axil_arready) begin
          ar_done = 1;
          read_cycle = bus.reg_cycle;
        end
        if (bus.s_axil_rready && bus.s_axil_rvalid) begin
          data = bus.s_axil_rdata;
          resp = bus.s_axil_rresp;
          break;
        end
        if (reset_next) begin
          read_aborted = 1;
          break;
        end
        if (ar_delay > 0)
          ar_delay--;
      end
      bus.s_axil_arvalid <= 0;
      bus.s_axil_rready <= 0;
    endtask

    function void monitor();
      logic awready = bus.s_axil_awready;
      logic wready = bus.s_axil_wready;
      logic arready = bus.s_axil_arready;
      logic bvalid = bus.s_axil_bvalid;
      logic rvalid = bus.s_axil_rvalid;
      logic [1:0] bresp = bus.s_axil_bresp;
      logic [1:0] rresp = bus.s_axil_rresp;

      sample++;
      if (!bus.reg_rst_n) begin
        if (bus.s_axil_awvalid !== 1'b0 || bus.s_axil_wvalid !== 1'b0 || bus.s_axil_arvalid !== 1'b0)
          fail($sformatf("AXI4-Lite master valid during register reset: awvalid %b, wvalid %b, arvalid %b",
                         bus.s_axil_awvalid, bus.s_axil_wvalid, bus.s_axil_arvalid));
        if (reset_low == 0)
          reset_sample = sample;
        reset_high = 0;
        reset_low++;
        refused_model = 0;
        enable_model = '0;
        model_changed = sample;
        aw_seen = 0;
        w_seen = 0;
        irq_last = bus.irq;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_wait = 0;
        r_wait = 0;
        if (reset_low > 3 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 ||
                              rvalid !== 1'b0))
          fail($sformatf("AXI4-Lite slave active during register reset: ready %b%b%b valid %b%b", awready,
                         wready, arready, bvalid, rvalid));
        return;
      end
      reset_low = 0;
      if (reset_high < 1000)
        reset_high++;
      if (reset_high <= 4) begin
        if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
          fail($sformatf("AXI4-Lite slave active %0d cycles after register reset", reset_high));
        model_changed = sample;
        irq_last = bus.irq;
        return;
      end
      if (bus.s_axil_awvalid && awready) begin
        aw_count++;
        aw_addr = bus.s_axil_awaddr;
        aw_seen = 1;
        aw_sample = sample;
      end
      if (bus.s_axil_wvalid && wready) begin
        w_count++;
        w_data = bus.s_axil_wdata;
        w_seen = 1;
        w_sample = sample;
      end
      if (bus.s_axil_arvalid && arready) begin
        ar_count++;
        ar_addr = bus.s_axil_araddr;
        ar_sample = sample;
      end
      interrupt_model(bvalid && !b_wait, bresp, rvalid && bus.s_axil_rready, rresp);
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        fail("AXI4-Lite ready or valid output unknown");
      if (b_wait && (!bvalid || bresp !== b_held))
        fail("s_axil B response changed before its handshake");
      if (r_wait && (!rvalid || {rresp, bus.s_axil_rdata} !== r_held))
        fail("s_axil R response changed before its handshake");
      if (bvalid && (bresp == 2'b01 || bresp == 2'b11))
        fail($sformatf("s_axil_bresp %b is neither OKAY nor SLVERR", bresp));
      if (rvalid && (rresp == 2'b01 || rresp == 2'b11))
        fail($sformatf("s_axil_rresp %b is neither OKAY nor SLVERR", rresp));
      if (bvalid && b_count >= ((aw_count < w_count) ? aw_count : w_count))
        fail("s_axil_bvalid without a write");
      if (rvalid && r_count >= ar_count)
        fail("s_axil_rvalid without a read");
      if (bvalid && bus.s_axil_bready)
        b_count++;
      if (rvalid && bus.s_axil_rready)
        r_count++;
      b_wait = bvalid && !bus.s_axil_bready;
      b_held = bresp;
      r_wait = rvalid && !bus.s_axil_rready;
      r_held = {rresp, bus.s_axil_rdata};
    endfunction

    // REFUSED and IRQ_ENABLE follow from the writes on the bus alone. A
    // write takes effect in the model in the cycle of its response, and a
    // read is judged only if no write was in flight from the cycle of its
    // AR handshake on, since a read and a write to one register in one cycle
    // return the old value.
    function void interrupt_model(input bit b_new, input logic [1:0] bresp, input bit r_done,
                                  input logic [1:0] rresp);
      logic [31:0] data = bus.s_axil_rdata;

      if (aw_seen && w_seen)
        model_changed = sample;
      if (b_new && aw_seen && w_seen) begin
        if (aw_addr[11:2] == REG_CTRL[11:2] && w_data[0] && bresp == RESP_SLVERR) begin
          refused_model = 1;
          refusals++;
          refusal_irq = bus.irq;
          refusal_irq_before = irq_last;
          if (enable_model[IRQ_REFUSED] && bus.irq !== 1'b1)
            fail("irq low in the cycle of a refused START's response, with REFUSED enabled");
        end
        if (aw_addr[11:2] == REG_IRQ_STATUS[11:2] && bresp == RESP_OKAY && w_data[IRQ_REFUSED])
          refused_model = 0;
        if (aw_addr[11:2] == REG_IRQ_ENABLE[11:2] && bresp == RESP_OKAY)
          enable_model = w_data[4:0];
        aw_seen = 0;
        w_seen = 0;
      end

      if (!(aw_seen && w_seen) && refused_model && enable_model[IRQ_REFUSED] && bus.irq !== 1'b1) begin
        if (!irq_reported)
          fail($sformatf("irq %b with REFUSED set and enabled", bus.irq));
        irq_reported = 1;
      end
      else
        irq_reported = 0;
      irq_last = bus.irq;

      if (r_done && rresp == RESP_OKAY && model_changed < ar_sample) begin
        if (ar_addr[11:2] == REG_IRQ_STATUS[11:2] && (data[IRQ_REFUSED] !== refused_model || data[31:5] !== '0))
          fail($sformatf("IRQ_STATUS reads %h, REFUSED expected %b", data, refused_model));
        if (ar_addr[11:2] == REG_IRQ_ENABLE[11:2] && data !== {27'd0, enable_model})
          fail($sformatf("IRQ_ENABLE reads %h, expected %h", data, enable_model));
      end
    endfunction

    task run();
      forever begin
        @(posedge bus.reg_clk);
        monitor();
      end
    endtask
  endclass

endpackage
