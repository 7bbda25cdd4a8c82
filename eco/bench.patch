--- a/tb/nqb_bus_pkg.sv
+++ b/tb/nqb_bus_pkg.sv
@@ -285,6 +285,7 @@
     longint       read_cycle = 0;            // reg cycle of the last AR handshake
     bit           write_aborted = 0;         // the last write met a register reset
     bit           read_aborted = 0;
+    bit           reset_next = 0;            // reg_rst_n falls at the next edge
 
     // Monitor
     int           reset_low = 0;
@@ -299,6 +300,26 @@
     logic         r_wait = 0;
     logic [33:0]  r_held = '0;
 
+    // Interrupt model
+    longint       sample = 0;
+    logic [11:0]  aw_addr = '0;
+    logic [31:0]  w_data = '0;
+    bit           aw_seen = 0;
+    bit           w_seen = 0;
+    logic [11:0]  ar_addr = '0;
+    longint       ar_sample = 0;
+    longint       aw_sample = 0;             // samples of the last AW and W handshakes
+    longint       w_sample = 0;
+    longint       reset_sample = 0;          // first sample of the last register reset
+    bit           refused_model = 0;
+    logic [4:0]   enable_model = '0;
+    longint       model_changed = 0;         // last sample with a write in flight or a reset
+    logic         irq_last = 0;
+    bit           irq_reported = 0;          // one report for each time irq stays low
+    int           refusals = 0;              // START writes answered with SLVERR
+    logic         refusal_irq = 0;           // irq in the cycle of the last refusal's response
+    logic         refusal_irq_before = 0;    // and in the cycle before it
+
     function new(virtual nqb_tb_if tb_bus, input longint unsigned seed);
       bus = tb_bus;
       random = new(seed);
@@ -343,6 +364,10 @@
           resp = bus.s_axil_bresp;
           break;
         end
+        if (reset_next) begin
+          write_aborted = 1;
+          break;
+        end
         if (aw_delay > 0)
           aw_delay--;
         if (w_delay > 0)
@@ -378,6 +403,10 @@
           resp = bus.s_axil_rresp;
           break;
         end
+        if (reset_next) begin
+          read_aborted = 1;
+          break;
+        end
         if (ar_delay > 0)
           ar_delay--;
       end
@@ -394,9 +423,21 @@
       logic [1:0] bresp = bus.s_axil_bresp;
       logic [1:0] rresp = bus.s_axil_rresp;
 
+      sample++;
       if (!bus.reg_rst_n) begin
+        if (bus.s_axil_awvalid !== 1'b0 || bus.s_axil_wvalid !== 1'b0 || bus.s_axil_arvalid !== 1'b0)
+          fail($sformatf("AXI4-Lite master valid during register reset: awvalid %b, wvalid %b, arvalid %b",
+                         bus.s_axil_awvalid, bus.s_axil_wvalid, bus.s_axil_arvalid));
+        if (reset_low == 0)
+          reset_sample = sample;
         reset_high = 0;
         reset_low++;
+        refused_model = 0;
+        enable_model = '0;
+        model_changed = sample;
+        aw_seen = 0;
+        w_seen = 0;
+        irq_last = bus.irq;
         aw_count = 0;
         w_count = 0;
         b_count = 0;
@@ -416,14 +457,28 @@
       if (reset_high <= 4) begin
         if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
           fail($sformatf("AXI4-Lite slave active %0d cycles after register reset", reset_high));
+        model_changed = sample;
+        irq_last = bus.irq;
         return;
       end
-      if (bus.s_axil_awvalid && awready)
+      if (bus.s_axil_awvalid && awready) begin
         aw_count++;
-      if (bus.s_axil_wvalid && wready)
+        aw_addr = bus.s_axil_awaddr;
+        aw_seen = 1;
+        aw_sample = sample;
+      end
+      if (bus.s_axil_wvalid && wready) begin
         w_count++;
-      if (bus.s_axil_arvalid && arready)
+        w_data = bus.s_axil_wdata;
+        w_seen = 1;
+        w_sample = sample;
+      end
+      if (bus.s_axil_arvalid && arready) begin
         ar_count++;
+        ar_addr = bus.s_axil_araddr;
+        ar_sample = sample;
+      end
+      interrupt_model(bvalid && !b_wait, bresp, rvalid && bus.s_axil_rready, rresp);
       if ($isunknown({awready, wready, arready, bvalid, rvalid}))
         fail("AXI4-Lite ready or valid output unknown");
       if (b_wait && (!bvalid || bresp !== b_held))
@@ -448,6 +503,51 @@
       r_held = {rresp, bus.s_axil_rdata};
     endfunction
 
+    // REFUSED and IRQ_ENABLE follow from the writes on the bus alone. A
+    // write takes effect in the model in the cycle of its response, and a
+    // read is judged only if no write was in flight from the cycle of its
+    // AR handshake on, since a read and a write to one register in one cycle
+    // return the old value.
+    function void interrupt_model(input bit b_new, input logic [1:0] bresp, input bit r_done,
+                                  input logic [1:0] rresp);
+      logic [31:0] data = bus.s_axil_rdata;
+
+      if (aw_seen && w_seen)
+        model_changed = sample;
+      if (b_new && aw_seen && w_seen) begin
+        if (aw_addr[11:2] == REG_CTRL[11:2] && w_data[0] && bresp == RESP_SLVERR) begin
+          refused_model = 1;
+          refusals++;
+          refusal_irq = bus.irq;
+          refusal_irq_before = irq_last;
+          if (enable_model[IRQ_REFUSED] && bus.irq !== 1'b1)
+            fail("irq low in the cycle of a refused START's response, with REFUSED enabled");
+        end
+        if (aw_addr[11:2] == REG_IRQ_STATUS[11:2] && bresp == RESP_OKAY && w_data[IRQ_REFUSED])
+          refused_model = 0;
+        if (aw_addr[11:2] == REG_IRQ_ENABLE[11:2] && bresp == RESP_OKAY)
+          enable_model = w_data[4:0];
+        aw_seen = 0;
+        w_seen = 0;
+      end
+
+      if (!(aw_seen && w_seen) && refused_model && enable_model[IRQ_REFUSED] && bus.irq !== 1'b1) begin
+        if (!irq_reported)
+          fail($sformatf("irq %b with REFUSED set and enabled", bus.irq));
+        irq_reported = 1;
+      end
+      else
+        irq_reported = 0;
+      irq_last = bus.irq;
+
+      if (r_done && rresp == RESP_OKAY && model_changed < ar_sample) begin
+        if (ar_addr[11:2] == REG_IRQ_STATUS[11:2] && (data[IRQ_REFUSED] !== refused_model || data[31:5] !== '0))
+          fail($sformatf("IRQ_STATUS reads %h, REFUSED expected %b", data, refused_model));
+        if (ar_addr[11:2] == REG_IRQ_ENABLE[11:2] && data !== {27'd0, enable_model})
+          fail($sformatf("IRQ_ENABLE reads %h, expected %h", data, enable_model));
+      end
+    endfunction
+
     task run();
       forever begin
         @(posedge bus.reg_clk);
--- a/tb/nqb_tb_pkg.sv
+++ b/tb/nqb_tb_pkg.sv
@@ -20,6 +20,8 @@
   localparam logic [11:0] REG_ERROR_ADDR_LO   = 12'h038;
   localparam logic [11:0] REG_ERROR_ADDR_HI   = 12'h03C;
 
+  localparam logic [23:0] ID_FIXED = 24'h4E5102;   // ID bits 31:8, the mark and version 0x02
+
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
@@ -28,6 +30,8 @@
   localparam int IRQ_OVERFLOW = 1;
   localparam int IRQ_ERROR    = 2;
   localparam int IRQ_ABORTED  = 3;
+  localparam int IRQ_REFUSED  = 4;
+  localparam logic [31:0] IRQ_ALL = 32'h1F;
 
   localparam int STATUS_BUSY       = 0;
   localparam int STATUS_CORE_RESET = 1;
--- a/tb/nqb_tests_pkg.sv
+++ b/tb/nqb_tests_pkg.sv
@@ -13,7 +13,7 @@
     real              period_ns;
     int               lanes = 4;
     int               region = 1;            // next free address region
-    logic [3:0]       irq_enable = 0;        // last value written to IRQ_ENABLE
+    logic [4:0]       irq_enable = 0;        // last value written to IRQ_ENABLE
     int               frame_mark = 0;        // first log entry of the running frame
     longint           prim_mark = 0;         // primitives accepted before the running frame
     int               done_mark = 0;         // log size when DONE was seen
@@ -38,7 +38,7 @@
         if (bus.reg_rst_n && regs.settled() && bus.core_rst_n && memory.settled()) begin
           if ($isunknown(bus.irq))
             fail("irq unknown");
-          if (bus.irq && !last && irq_enable == 4'b0001 && !memory.idle())
+          if (bus.irq && !last && irq_enable == 5'b00001 && !memory.idle())
             fail($sformatf("DONE raised with %0d writes outstanding", memory.outstanding));
           if (bus.irq && !last)
             irq_rise_cycle = bus.core_cycle;
@@ -57,7 +57,7 @@
       else if (resp !== expected)
         fail($sformatf("register write %h = %h: response %b, expected %b", addr, data, resp, expected));
       if (addr == REG_IRQ_ENABLE && resp === RESP_OKAY)
-        irq_enable = data[3:0];
+        irq_enable = data[4:0];
     endtask
 
     task reg_read(input logic [11:0] addr, output logic [31:0] data,
@@ -79,6 +79,13 @@
         fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
     endtask
 
+    task expect_refused(input bit expected, input string what);
+      logic [31:0] status;
+      reg_read(REG_IRQ_STATUS, status);
+      if (status[IRQ_REFUSED] !== expected)
+        fail($sformatf("%s: IRQ_STATUS %h, REFUSED expected %b", what, status, expected));
+    endtask
+
     task read_results(output results_t results);
       reg_read(REG_STATUS, results.status);
       reg_read(REG_IRQ_STATUS, results.irq_status);
@@ -91,7 +98,11 @@
     endtask
 
     // RESETS
+    // The register master is reset with the slave. It is told one edge
+    // ahead, so that it drops its valids in the first cycle of reg_rst_n
+    // low, as AXI4 requires of a master in reset.
     task reset_both(input int core_cycles, input int reg_cycles);
+      regs.reset_next = 1;
       @(posedge bus.reg_clk);
       bus.core_rst_n <= 0;
       bus.reg_rst_n <= 0;
@@ -104,6 +115,7 @@
         begin
           repeat (reg_cycles) @(posedge bus.reg_clk);
           bus.reg_rst_n <= 1;
+          regs.reset_next = 0;
         end
       join
       irq_enable = 0;
@@ -133,10 +145,12 @@
     endtask
 
     task reg_reset(input int cycles);
+      regs.reset_next = 1;
       @(posedge bus.reg_clk);
       bus.reg_rst_n <= 0;
       repeat (cycles) @(posedge bus.reg_clk);
       bus.reg_rst_n <= 1;
+      regs.reset_next = 0;
       irq_enable = 0;
     endtask
 
@@ -177,11 +191,11 @@
     // Waits for DONE through irq; other events are masked once seen.
     task wait_done(input string name, input longint timeout_cycles);
       logic [31:0] status;
-      logic [3:0]  enable = irq_enable;
+      logic [4:0]  enable = irq_enable;
       longint      start = bus.core_cycle;
 
       if (enable[IRQ_DONE] == 0)
-        reg_write(REG_IRQ_ENABLE, {28'd0, enable | 4'b0001});
+        reg_write(REG_IRQ_ENABLE, {27'd0, enable | 5'b00001});
       forever begin
         while (bus.irq !== 1'b1 && bus.core_cycle - start < timeout_cycles)
           @(posedge bus.reg_clk);
@@ -192,17 +206,17 @@
           break;
         end
         reg_read(REG_IRQ_STATUS, status);
-        if ((status[3:0] & irq_enable) == 0)
+        if ((status[4:0] & irq_enable) == 0)
           fail($sformatf("%s: irq high with IRQ_STATUS %h and IRQ_ENABLE %h", name, status, irq_enable));
         if (status[IRQ_DONE])
           break;
-        reg_write(REG_IRQ_ENABLE, {28'd0, irq_enable & ~status[3:0] | 4'b0001});
+        reg_write(REG_IRQ_ENABLE, {27'd0, irq_enable & ~status[4:0] | 5'b00001});
       end
       done_mark = memory.log.size();
       if (!memory.idle())
         fail($sformatf("%s: DONE with %0d writes outstanding", name, memory.outstanding));
       if (irq_enable != enable)
-        reg_write(REG_IRQ_ENABLE, {28'd0, enable});
+        reg_write(REG_IRQ_ENABLE, {27'd0, enable});
     endtask
 
     // Counters of a running frame never fall
@@ -243,7 +257,7 @@
       void'(f.check(memory.log, frame_mark, done_mark, results));
 
       if (clear) begin
-        reg_write(REG_IRQ_STATUS, 32'hF);
+        reg_write(REG_IRQ_STATUS, IRQ_ALL);
         repeat (3) @(posedge bus.reg_clk);
         reg_read(REG_IRQ_STATUS, status);
         if (status != 0)
@@ -428,7 +442,7 @@
     task read_id();
       logic [31:0] id;
       reg_read(REG_ID, id);
-      if (id[31:8] !== 24'h4E5101)
+      if (id[31:8] !== ID_FIXED)
         fail($sformatf("ID reads %h", id));
       lanes = id[7:0];
       if (lanes < 2 || lanes > 5) begin
@@ -775,6 +789,7 @@
           fail($sformatf("%s: DONE with writes outstanding", f.name));
         outcome = raced ? ", the next was taken at DONE" : "";
         $display("[%0t] %s: %0d START writes refused%s", $time, f.name, refused, outcome);
+        expect_refused(refused > 0, f.name);
         check_frame(f, 1, !raced);
         if (raced) begin
           empty = new($sformatf("empty frame after phase %0d", phase));
@@ -801,6 +816,7 @@
       configure(f);
       start_frame(f);
       reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
+      expect_refused(1, "START refused behind an accepted one");
       reg_read(REG_STATUS, data);
       if (!data[STATUS_BUSY])
         fail($sformatf("STATUS %h after START, before the end-of-frame token", data));
@@ -1021,6 +1037,133 @@
       run_frame(f);
     endtask
 
+    // REFUSED AND ITS ENABLE
+    // An empty frame stays busy until its token is pushed, so each START
+    // below meets a running frame.
+    task refused_events();
+      frame        f;
+      int          refusals;
+
+      reg_write(REG_IRQ_STATUS, IRQ_ALL);
+      reg_write(REG_IRQ_ENABLE, 32'h10);
+      f = new_frame("frame with refused START writes");
+      f.predict();
+      configure(f);
+      start_frame(f);
+      expect_refused(0, "accepted START");
+
+      // Writes that must leave REFUSED clear. 0x804 is out of range but has
+      // the word offset of CTRL.
+      reg_write(REG_CTRL, 32'hFFFFFFFE);
+      reg_write(12'h044, 32'h1, RESP_SLVERR);
+      reg_write(12'h804, 32'h1, RESP_SLVERR);
+      reg_write(REG_ID, 32'h1, RESP_SLVERR);
+      reg_write(REG_STATUS, 32'h1, RESP_SLVERR);
+      expect_refused(0, "CTRL without START, and SLVERR to other addresses, during a frame");
+      if (bus.irq !== 1'b0)
+        fail("irq high after writes that do not refuse a START");
+
+      // START while busy, with only REFUSED enabled
+      refusals = regs.refusals;
+      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
+      if (regs.refusals != refusals + 1)
+        fail("the refused START was not seen on B");
+      if (regs.refusal_irq_before !== 1'b0 || regs.refusal_irq !== 1'b1)
+        fail($sformatf("irq %b before and %b in the cycle of the refused START's response, expected 0 then 1",
+                       regs.refusal_irq_before, regs.refusal_irq));
+      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused during a frame");
+
+      // irq follows REFUSED only while its enable is set
+      reg_write(REG_IRQ_ENABLE, 32'h0F);
+      repeat (3) @(posedge bus.reg_clk);
+      if (bus.irq !== 1'b0)
+        fail("irq high with REFUSED set and only other events enabled");
+      reg_write(REG_IRQ_ENABLE, 32'h10);
+      repeat (3) @(posedge bus.reg_clk);
+      if (bus.irq !== 1'b1)
+        fail("irq low with REFUSED set, enabled after the event");
+
+      // Write 1 to clear; a 0 in bit 4 keeps it
+      reg_write(REG_IRQ_STATUS, 32'h0F);
+      reg_write(REG_IRQ_STATUS, 32'h0);
+      reg_expect(REG_IRQ_STATUS, 32'h10, "REFUSED after writes with bit 4 clear");
+      if (bus.irq !== 1'b1)
+        fail("irq low after writes with bit 4 clear");
+      reg_write(REG_IRQ_STATUS, 32'h10);
+      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing REFUSED");
+      if (bus.irq !== 1'b0)
+        fail("irq high after REFUSED was cleared");
+
+      // Status read and refused START in one cycle, and the read one cycle
+      // behind. The bench checks at the ports that the handshakes fell as
+      // planned, since the outcome depends on exactly that cycle.
+      for (int k = 0; k < 3; k++) begin
+        bit          was_set = (k == 2);
+        int          lag = (k == 1);
+        bit          expected = was_set || lag == 1;
+        longint      request_sample;
+        logic [1:0]  resp;
+        logic [1:0]  read_resp;
+        logic [31:0] seen;
+        int          gap = regs.gap_percent;
+
+        if (was_set)
+          reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
+        reg_expect(REG_IRQ_STATUS, 32'(was_set) << IRQ_REFUSED, "IRQ_STATUS before a read beside a refused START");
+        regs.gap_percent = 0;
+        request_sample = regs.sample;
+        fork
+          regs.write(REG_CTRL, 32'h1, resp);
+          begin
+            repeat (lag) @(posedge bus.reg_clk);
+            regs.read(REG_IRQ_STATUS, seen, read_resp);
+          end
+        join
+        regs.gap_percent = gap;
+        if (regs.aw_sample <= request_sample || regs.w_sample != regs.aw_sample ||
+            regs.ar_sample != regs.aw_sample + lag)
+          fail($sformatf("status read meant %0d cycles behind a START: AW, W and AR handshakes %0d, %0d and %0d cycles after the request",
+                         lag, regs.aw_sample - request_sample, regs.w_sample - request_sample,
+                         regs.ar_sample - request_sample));
+        if (resp !== RESP_SLVERR)
+          fail($sformatf("START during a frame beside a status read answered %b", resp));
+        if (read_resp !== RESP_OKAY || seen !== 32'(expected) << IRQ_REFUSED)
+          fail($sformatf("IRQ_STATUS read %0d cycles behind a refused START, REFUSED %b before it: %h, response %b, expected %h",
+                         lag, was_set, seen, read_resp, 32'(expected) << IRQ_REFUSED));
+        reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused beside a status read");
+        reg_write(REG_IRQ_STATUS, 32'h10);
+      end
+
+      // A START with every bit set, refused with REFUSED masked
+      reg_write(REG_IRQ_ENABLE, 32'h0F);
+      reg_write(REG_CTRL, 32'hFFFFFFFF, RESP_SLVERR);
+      if (regs.refusal_irq !== 1'b0)
+        fail("irq rose with a refused START while REFUSED was not enabled");
+      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused with REFUSED masked");
+      if (bus.irq !== 1'b0)
+        fail("irq high with REFUSED masked");
+
+      // DONE and REFUSED are cleared apart
+      push_frame(f);
+      wait_done(f.name, 20000);
+      reg_expect(REG_IRQ_STATUS, 32'h11, "IRQ_STATUS at the end of a frame with a refused START");
+      reg_write(REG_IRQ_STATUS, 32'h10);
+      reg_expect(REG_IRQ_STATUS, 32'h01, "IRQ_STATUS after clearing REFUSED alone");
+      check_frame(f);
+
+      // A START right behind an accepted one, pending or just taken
+      f = new_frame("frame with a second START behind its own");
+      f.predict();
+      configure(f);
+      start_frame(f);
+      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
+      expect_refused(1, "second of two START writes back to back");
+      push_frame(f);
+      wait_done(f.name, 20000);
+      check_frame(f);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+    endtask
+
     // TEST: WRITE ERRORS AND REGISTERS
     task test_errors();
       frame f;
@@ -1113,7 +1256,7 @@
       repeat (3) @(posedge bus.reg_clk);
       if (bus.irq !== 1'b0)
         fail("irq high with IRQ_ENABLE zero");
-      reg_write(REG_IRQ_ENABLE, 32'hE);
+      reg_write(REG_IRQ_ENABLE, 32'h1E);
       repeat (3) @(posedge bus.reg_clk);
       if (bus.irq !== 1'b0)
         fail("irq high with DONE set and only other events enabled");
@@ -1121,9 +1264,10 @@
       repeat (3) @(posedge bus.reg_clk);
       if (bus.irq !== 1'b1)
         fail("irq low with DONE set and enabled");
-      reg_write(REG_IRQ_STATUS, 32'hE);
+      reg_write(REG_IRQ_STATUS, 32'h1E);
       reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing other bits");
       check_frame(f);
+      refused_events();
 
       // DONE and a write that clears it in one cycle: the event wins. An
       // empty frame with an always-ready memory ends at the same time after
@@ -1212,7 +1356,7 @@
         if (addr != REG_IRQ_ENABLE)
           reg_expect(12'(addr), values[addr], "register of ones");
       reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
-      reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE of ones");
+      reg_expect(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE of ones");
       reg_write(REG_IRQ_ENABLE, 32'h0);
       reg_expect(REG_CTRL, 0, "CTRL");
       reg_write(REG_CTRL, 32'hFFFFFFFE);
@@ -1228,8 +1372,9 @@
         reg_write(read_only[k], 32'h5A5A5A5A, RESP_SLVERR);
       foreach (read_only[k])
         reg_expect(read_only[k], kept[k], "read-only register after a refused write");
+      expect_refused(0, "SLVERR to unmapped and read-only addresses");
       reg_read(12'h003, data);
-      if (data[31:8] !== 24'h4E5101)
+      if (data[31:8] !== ID_FIXED)
         fail($sformatf("address 0x003 reads %h, not ID", data));
       foreach (values[addr])
         if (addr != REG_IRQ_ENABLE)
@@ -1237,10 +1382,10 @@
 
       // Read and write of one register in one cycle: the read returns the old value
       for (int k = 0; k < 6; k++) begin
-        logic [31:0] old_value = 32'(random.below(16));
-        logic [31:0] new_value = old_value ^ 32'hF;
+        logic [31:0] old_value = 32'(random.below(32));
+        logic [31:0] new_value = old_value ^ 32'h1F;
         logic [11:0] addr = (k % 2) ? REG_IRQ_ENABLE : REG_LIST_LIMIT;
-        logic [31:0] mask = (k % 2) ? 32'hF : 32'h0FFFFFFF;
+        logic [31:0] mask = (k % 2) ? 32'h1F : 32'h0FFFFFFF;
         logic [31:0] seen;
 
         if (k % 2 == 0) begin
@@ -1274,10 +1419,9 @@
       frame f;
       frame next;
       logic [31:0] data;
-      logic [1:0]  resp;
 
       open_run(16, 8);
-      reg_write(REG_IRQ_ENABLE, 32'hF);
+      reg_write(REG_IRQ_ENABLE, 32'h1F);
       memory.set_pressure(80, 80, 2, 20);
       prim.gap_percent = 10;
 
@@ -1316,8 +1460,9 @@
         if (data[3:0] !== 4'b0000)
           fail($sformatf("STATUS %h after an aborted frame", data));
         reg_read(REG_IRQ_STATUS, data);
-        if (data[3:0] !== 4'b1000)
-          fail($sformatf("IRQ_STATUS %h after an aborted frame, expected ABORTED", data));
+        if (data[4:0] !== {round == 0, 4'b1000})
+          fail($sformatf("IRQ_STATUS %h after an aborted frame, expected ABORTED, and REFUSED where a START met the reset",
+                         data));
         if (bus.irq !== 1'b1)
           fail("irq low after ABORTED");
         reg_expect(REG_LIST_BASE_LO, {f.list_base[31:6], 6'd0}, "LIST_BASE_LO kept through core reset");
@@ -1326,6 +1471,8 @@
         reg_expect(REG_ENTRIES_DROPPED, 0, "ENTRIES_DROPPED after core reset");
         reg_expect(REG_PRIMS_DISCARDED, 0, "PRIMS_DISCARDED after core reset");
         reg_write(REG_IRQ_STATUS, 32'hF);
+        expect_refused(round == 0, "after a write of 1 to the other bits");
+        reg_write(REG_IRQ_STATUS, 32'h10);
         repeat (100) @(posedge bus.core_clk);
         if (memory.log.size() != frame_mark)
           fail("writes after a core reset before START");
@@ -1338,17 +1485,24 @@
       end
 
       // START at each core-cycle offset around a core reset: the handshake
-      // moves from before the reset to after its release
+      // moves from before the reset to after its release. A second START
+      // follows on the bus at once and meets the first pending, running or
+      // being aborted. Each START either is accepted and ends in ABORTED
+      // or a running frame, or is refused and sets REFUSED.
       memory.set_pressure(100, 100, 0, 2);
       prim.gap_percent = 0;
       for (int offset = -12; offset < 27; offset++) begin
-        realtime start_time;
-        realtime reset_time;
-        realtime release_time;
-        int      length = 16 + ((offset + 12) % 3);
-        bit      accepted;
-        bit      running;
-        string   outcome;
+        realtime    start_times[2];
+        logic [1:0] responses[2];
+        bit         accepted[2];
+        realtime    reset_time;
+        realtime    release_time;
+        int         length = 16 + ((offset + 12) % 3);
+        bit         running;
+        bit         aborted_expected = 0;
+        bit         running_expected = 0;
+        bit         refused_expected = 0;
+        string      outcome[2];
 
         f = new_frame($sformatf("frame after START at reset offset %0d", offset));
         f.predict();
@@ -1358,7 +1512,10 @@
         fork
           begin
             repeat (30) @(posedge bus.core_clk);
-            regs.write(REG_CTRL, 32'h1, resp);
+            foreach (responses[k]) begin
+              regs.write(REG_CTRL, 32'h1, responses[k]);
+              start_times[k] = regs.write_time;
+            end
           end
           begin
             repeat (30 - offset) @(posedge bus.core_clk);
@@ -1367,19 +1524,38 @@
             core_reset(length, 1);
           end
         join
-        start_time = regs.write_time;
-        accepted = (resp === RESP_OKAY);
-        outcome = accepted ? "accepted" : "refused";
-        $display("[%0t] START %s %0.1f core cycles from a core reset of %0d cycles", $time, outcome,
-                 (start_time - reset_time) / period_ns, length);
-        if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
-          fail($sformatf("START around a core reset answered %b", resp));
-        if (!accepted && (start_time < reset_time - period_ns / 4 || start_time > release_time + 12 * period_ns))
-          fail($sformatf("START refused %0.1f core cycles from a core reset of %0d cycles, core idle",
-                         (start_time - reset_time) / period_ns, length));
-        if (accepted && start_time >= reset_time + 8 * period_ns && start_time < release_time)
-          fail($sformatf("START accepted %0.1f core cycles into a core reset",
-                         (start_time - reset_time) / period_ns));
+        foreach (responses[k]) begin
+          accepted[k] = (responses[k] === RESP_OKAY);
+          outcome[k] = accepted[k] ? "accepted" : "refused";
+          if (responses[k] !== RESP_OKAY && responses[k] !== RESP_SLVERR)
+            fail($sformatf("START around a core reset answered %b", responses[k]));
+          if (accepted[k] && start_times[k] >= reset_time + 8 * period_ns && start_times[k] < release_time)
+            fail($sformatf("START accepted %0.1f core cycles into a core reset",
+                           (start_times[k] - reset_time) / period_ns));
+          if (!accepted[k])
+            refused_expected = 1;
+          else if (start_times[k] < release_time - period_ns / 4)
+            aborted_expected = 1;
+          else
+            running_expected = 1;
+        end
+        $display("[%0t] START %s and START %s, %0.1f and %0.1f core cycles from a core reset of %0d cycles", $time,
+                 outcome[0], outcome[1], (start_times[0] - reset_time) / period_ns,
+                 (start_times[1] - reset_time) / period_ns, length);
+
+        // The first START is refused only inside the reset, and so is the
+        // second unless the first was accepted
+        foreach (responses[k])
+          if (!accepted[0] && !accepted[k] &&
+              (start_times[k] < reset_time - period_ns / 4 || start_times[k] > release_time + 12 * period_ns))
+            fail($sformatf("START refused %0.1f core cycles from a core reset of %0d cycles, core idle",
+                           (start_times[k] - reset_time) / period_ns, length));
+
+        // No frame ends between two writes closer than the shortest core reset
+        if (accepted[0] && accepted[1] && start_times[1] - start_times[0] < 16 * period_ns)
+          fail($sformatf("second START accepted %0.1f core cycles behind an accepted one",
+                         (start_times[1] - start_times[0]) / period_ns));
+
         while ($realtime < release_time + 16 * period_ns)
           @(posedge bus.reg_clk);
         reg_read(REG_STATUS, data);
@@ -1389,19 +1565,13 @@
         reg_read(REG_IRQ_STATUS, data);
         if (data[IRQ_DONE])
           fail($sformatf("IRQ_STATUS %h: DONE without an end-of-frame token", data));
-        if (accepted && start_time < release_time - period_ns / 4) begin
-          if (!data[IRQ_ABORTED] || running)
-            fail($sformatf("START accepted %0.1f core cycles from a core reset of %0d cycles: STATUS BUSY %b, IRQ_STATUS %h, expected aborted",
-                           (start_time - reset_time) / period_ns, length, running, data));
-        end
-        else if (accepted) begin
-          if (data[IRQ_ABORTED] || !running)
-            fail($sformatf("START accepted %0.1f core cycles after a core reset ended: STATUS BUSY %b, IRQ_STATUS %h",
-                           (start_time - release_time) / period_ns, running, data));
-        end
-        else if (data[IRQ_ABORTED] || running)
-          fail($sformatf("START refused: STATUS BUSY %b, IRQ_STATUS %h", running, data));
-        reg_write(REG_IRQ_STATUS, 32'hF);
+        if (data[IRQ_ABORTED] !== aborted_expected || running !== running_expected ||
+            data[IRQ_REFUSED] !== refused_expected)
+          fail($sformatf("START %s and START %s, %0.1f and %0.1f core cycles from a core reset of %0d cycles: STATUS BUSY %b, IRQ_STATUS %h, expected BUSY %b, ABORTED %b, REFUSED %b",
+                         outcome[0], outcome[1], (start_times[0] - reset_time) / period_ns,
+                         (start_times[1] - reset_time) / period_ns, length, running, data, running_expected,
+                         aborted_expected, refused_expected));
+        reg_write(REG_IRQ_STATUS, IRQ_ALL);
 
         // The aborted or refused START leaves the core idle for a fresh one
         if (memory.log.size() != frame_mark)
@@ -1436,14 +1606,18 @@
         f.add(random_prim(p, 4096, 2048));
       f.predict();
       configure(f);
-      reg_write(REG_IRQ_ENABLE, 32'hF);
+      reg_write(REG_IRQ_ENABLE, 32'h1F);
       start_frame(f);
       foreach (f.prims[p])
         prim.push(f.prims[p]);
+      reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
+      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused before a register reset");
+      if (bus.irq !== 1'b1)
+        fail("irq low with REFUSED set and enabled");
       repeat (150) @(posedge bus.core_clk);
       reg_reset(8);
       reg_read(REG_ID, data);
-      if (data[31:8] !== 24'h4E5101)
+      if (data[31:8] !== ID_FIXED)
         fail($sformatf("ID read in the first cycle after a register reset returned %h", data));
       if (bus.irq !== 1'b0)
         fail("irq high after a register reset");
@@ -1453,11 +1627,70 @@
       if (data[STATUS_BUSY] !== 1'b1)
         fail($sformatf("STATUS %h: the running frame is not busy after a register reset", data));
       reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
+      reg_expect(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after a START refused after a register reset");
+      if (bus.irq !== 1'b0)
+        fail("irq high with REFUSED set and IRQ_ENABLE cleared by the register reset");
       reg_write(REG_IRQ_ENABLE, 32'h1);
       prim.push(make_eof());
       wait_done(f.name, 100000);
       check_frame(f);
 
+      // Refused START with its write handshake 1 to 4 reg cycles before the
+      // first cycle of a register reset. Each gets SLVERR before the reset,
+      // with REFUSED already raising irq, or no response, because the reset
+      // took the slave first. Either way the reset clears REFUSED and its
+      // enable.
+      f = new_frame("frame through refused START writes and register resets");
+      f.predict();
+      configure(f);
+      start_frame(f);
+      begin
+        int answered = 0;
+        int lost = 0;
+
+        for (int lead = 1; lead <= 4; lead++) begin
+          int    refusals = regs.refusals;
+          string outcome;
+
+          reg_write(REG_IRQ_ENABLE, 32'h10);
+          fork
+            regs.write(REG_CTRL, 32'h1, resp);
+            begin
+              wait (bus.s_axil_awvalid === 1'b1 && bus.s_axil_awready === 1'b1);
+              repeat (lead - 1) @(posedge bus.reg_clk);
+              reg_reset(8);
+            end
+          join
+          if (regs.reset_sample - regs.aw_sample != lead)
+            fail($sformatf("START meant %0d cycles before a register reset: AW handshake %0d cycles before it",
+                           lead, regs.reset_sample - regs.aw_sample));
+          if (regs.write_aborted) begin
+            lost++;
+            outcome = "no response";
+          end
+          else begin
+            answered++;
+            outcome = $sformatf("response %b, irq %b", resp, regs.refusal_irq);
+            if (resp !== RESP_SLVERR)
+              fail($sformatf("START %0d cycles before a register reset, during a frame, answered %b", lead, resp));
+            else if (regs.refusals != refusals + 1 || regs.refusal_irq !== 1'b1)
+              fail($sformatf("START refused %0d cycles before a register reset: irq %b in the cycle of its response, REFUSED enabled",
+                             lead, regs.refusal_irq));
+          end
+          $display("[%0t] START %0d reg cycles before a register reset: %s", $time, lead, outcome);
+          reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a register reset behind a refused START");
+          reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a register reset behind a refused START");
+          if (bus.irq !== 1'b0)
+            fail($sformatf("irq high after a register reset %0d cycles behind a refused START", lead));
+        end
+        if (answered == 0 || lost == 0)
+          fail("the register reset did not fall both before and after the response of a refused START");
+      end
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      push_frame(f);
+      wait_done(f.name, 20000);
+      check_frame(f);
+
       // Register reset at each reg cycle around a START
       for (int offset = 0; offset < 8; offset++) begin
         frame g = new_frame($sformatf("START and register reset, offset %0d", offset));
@@ -1565,8 +1798,9 @@
         for (int p = 0; p < 200; p++)
           f.add(random_prim(p, 4096, 2048));
         configure(f);
-        reg_write(REG_IRQ_ENABLE, 32'hF);
+        reg_write(REG_IRQ_ENABLE, 32'h1F);
         start_frame(f);
+        reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
         push_frame(f);
         repeat (100 + phase) @(posedge bus.core_clk);
         fork
