--- a/rtl/nqb_reg_axil.sv
+++ b/rtl/nqb_reg_axil.sv
@@ -51,13 +51,14 @@
   localparam logic [3:0] REG_ERROR_ADDR_LO   = 4'hE;
   localparam logic [3:0] REG_ERROR_ADDR_HI   = 4'hF;
 
-  localparam logic [31:0] ID_VALUE = {16'h4E51, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4E51, 8'h02, 8'(LANES)};
 
   // IRQ_STATUS BITS
   localparam int IRQ_DONE     = 0;
   localparam int IRQ_OVERFLOW = 1;
   localparam int IRQ_ERROR    = 2;
   localparam int IRQ_ABORTED  = 3;
+  localparam int IRQ_REFUSED  = 4;
 
   // Byte offset ignored
   logic unused_byte_offset;
@@ -195,7 +196,7 @@
   logic [ADDR_W-7:0]  head_base;             // address bits 39:6
   logic [12:0]        screen_width;
   logic [12:0]        screen_height;
-  logic [3:0]         irq_enable;
+  logic [4:0]         irq_enable;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -207,7 +208,7 @@
       irq_enable    <= '0;
     end else if (write_apply) begin
       case (write_word)
-        REG_IRQ_ENABLE:   irq_enable        <= w_data[3:0];
+        REG_IRQ_ENABLE:   irq_enable        <= w_data[4:0];
         REG_LIST_BASE_LO: list_base[25:0]   <= w_data[31:6];
         REG_LIST_BASE_HI: list_base[33:26]  <= w_data[7:0];
         REG_LIST_LIMIT:   list_limit        <= w_data[27:0];
@@ -256,11 +257,11 @@
 
   // INTERRUPT EVENTS
   logic       busy_fell;
-  logic [3:0] irq_event;
-  logic [3:0] irq_clear;
-  logic [3:0] irq_status;
-  logic [3:0] irq_status_next;
-  logic [3:0] irq_enable_next;
+  logic [4:0] irq_event;
+  logic [4:0] irq_clear;
+  logic [4:0] irq_status;
+  logic [4:0] irq_status_next;
+  logic [4:0] irq_enable_next;
 
   assign busy_fell = core_busy_before & ~core.busy;
 
@@ -268,11 +269,12 @@
   assign irq_event[IRQ_OVERFLOW] = core.overflow & ~core_overflow_before;
   assign irq_event[IRQ_ERROR]    = core.error & ~core_error_before;
   assign irq_event[IRQ_ABORTED]  = core.in_reset & (start_req | busy_fell);
+  assign irq_event[IRQ_REFUSED]  = write_taken & write_in_range & start_refused;
 
   // An event in the cycle of a clearing write keeps its bit set.
-  assign irq_clear       = (write_apply && write_word == REG_IRQ_STATUS) ? w_data[3:0] : '0;
+  assign irq_clear       = (write_apply && write_word == REG_IRQ_STATUS) ? w_data[4:0] : '0;
   assign irq_status_next = irq_event | (irq_status & ~irq_clear);
-  assign irq_enable_next = (write_apply && write_word == REG_IRQ_ENABLE) ? w_data[3:0] : irq_enable;
+  assign irq_enable_next = (write_apply && write_word == REG_IRQ_ENABLE) ? w_data[4:0] : irq_enable;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -312,8 +314,8 @@
     case (read_word)
       REG_ID:              read_value = ID_VALUE;
       REG_STATUS:          read_value[3:0] = {core.error, core.overflow, core.in_reset, status_busy};
-      REG_IRQ_STATUS:      read_value[3:0] = irq_status;
-      REG_IRQ_ENABLE:      read_value[3:0] = irq_enable;
+      REG_IRQ_STATUS:      read_value[4:0] = irq_status;
+      REG_IRQ_ENABLE:      read_value[4:0] = irq_enable;
       REG_LIST_BASE_LO:    read_value[31:6] = list_base[25:0];
       REG_LIST_BASE_HI:    read_value[7:0] = list_base[33:26];
       REG_LIST_LIMIT:      read_value[27:0] = list_limit;
