--- a/rtl/cdeq_loader.sv
+++ b/rtl/cdeq_loader.sv
@@ -77,8 +77,8 @@
   // registers
   logic                  sweep_enable;
   logic                  sweep_loop;
-  logic [1:0]            irq_status;
-  logic [1:0]            irq_enable;
+  logic [2:0]            irq_status;
+  logic [2:0]            irq_enable;
   logic [6:0]            refill_first;
   logic [SET_BITS-1:0]   first_candidate;
   logic [SET_BITS-1:0]   last_candidate;
@@ -148,6 +148,7 @@
   logic                  refill_refused;
   logic                  tap_refused;
   logic                  start_refill;
+  logic                  command_refused;
   logic                  select_taps;
 
   // tap loads
@@ -186,8 +187,8 @@
       REG_CTRL:         rdata = {30'd0, sweep_loop, sweep_enable};
       REG_STATUS:       rdata = {15'd0, role, pending_status, busy_status, active_status,
                                  1'b0, banks_valid, sweep_busy, refill_busy};
-      REG_IRQ_STATUS:   rdata = {30'd0, irq_status};
-      REG_IRQ_ENABLE:   rdata = {30'd0, irq_enable};
+      REG_IRQ_STATUS:   rdata = {29'd0, irq_status};
+      REG_IRQ_ENABLE:   rdata = {29'd0, irq_enable};
       REG_REFILL:       rdata = {25'd0, refill_first};
       REG_SWEEP_CFG:    rdata = {4'd0, skip, dwell, 2'd0, last_candidate, 2'd0, first_candidate};
       REG_SWEEP_STATUS: rdata = {26'd0, candidate};
@@ -230,18 +231,21 @@
   end
 
   // ------------------------------------------------------------ interrupt
-  // An event in the cycle of a clearing write stays set.
+  // A refused command sets CMD_REFUSED in the cycle that answers it with
+  // ERROR. An event in the cycle of a clearing write stays set.
+  assign command_refused = (write_refill && refill_refused) || (write_tap_select && tap_refused);
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       irq_status <= '0;
       irq_enable <= '0;
       irq        <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~(write_irq_status ? request_wdata[1:0] : 2'b00))
-                  | {sweep_finish, refill_done};
+      irq_status <= (irq_status & ~(write_irq_status ? request_wdata[2:0] : 3'b000))
+                  | {command_refused, sweep_finish, refill_done};
       irq        <= (irq_status & irq_enable) != '0;
       if (write_irq_enable)
-        irq_enable <= request_wdata[1:0];
+        irq_enable <= request_wdata[2:0];
     end
   end
 
