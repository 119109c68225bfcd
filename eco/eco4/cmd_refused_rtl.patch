--- a/rtl/cdeq_domain_bridge.sv
+++ b/rtl/cdeq_domain_bridge.sv
@@ -14,6 +14,8 @@
   output logic        done,
   output logic        abort,
   output logic        result_error,
+  output logic        result_acknowledge,
+  output logic        result_armed,
   output logic [31:0] result_rdata,
   output logic        sample_reset,
   output logic        sample_busy,
@@ -151,6 +153,10 @@
       busy <= request_synced || request_valid;
   end
 
+  // The loader tells a refused command apart by these two registers.
+  assign result_acknowledge = acknowledge;
+  assign result_armed       = armed;
+
   // no reset: loaded only while the handshake is idle
   always_ff @(posedge clk_sample) begin
     if (take) begin
--- a/rtl/cdeq_loader.sv
+++ b/rtl/cdeq_loader.sv
@@ -17,6 +17,12 @@
   output logic [31:0]                        rdata,
   output logic                               irq,
 
+  // The bridge's acknowledge, armed and result error registers; from
+  // release 1.4 they tell a refused command apart (IRQ_STATUS [2]).
+  input  logic                               bridge_acknowledge,
+  input  logic                               bridge_armed,
+  input  logic                               bridge_error,
+
   input  logic                               library_access,
   output logic                               refill_read,
   output logic [LIB_ADDR-1:0]                refill_address,
@@ -77,8 +83,8 @@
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
@@ -148,6 +154,7 @@
   logic                  refill_refused;
   logic                  tap_refused;
   logic                  start_refill;
+  logic                  command_refused;
   logic                  select_taps;
 
   // tap loads
@@ -186,8 +193,8 @@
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
@@ -230,6 +237,15 @@
   end
 
   // ------------------------------------------------------------ interrupt
+  // A refused REFILL or TAP_SELECT write is seen on the bridge's registers
+  // while its acknowledge is up: the result error of a write to one of the
+  // two addresses, taken from the loader (armed) and not refused by the
+  // bridge after a sample reset. That holds from the cycle after the
+  // refusal until the acknowledge falls, and no other write can be taken
+  // in between, so a clearing write never meets it.
+  assign command_refused = bridge_acknowledge && bridge_armed && bridge_error && request_write
+                        && (request_address == REG_REFILL || request_address == REG_TAP_SELECT);
+
   // An event in the cycle of a clearing write stays set.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -237,11 +253,11 @@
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
 
--- a/rtl/rishi_cdeq.sv
+++ b/rtl/rishi_cdeq.sv
@@ -56,6 +56,8 @@
   logic        bridge_done;
   logic        bridge_abort;
   logic        bridge_error;
+  logic        bridge_acknowledge;
+  logic        bridge_armed;
   logic [31:0] bridge_rdata;
   logic        sample_reset;
   logic        sample_busy;
@@ -174,6 +176,8 @@
     .done            (bridge_done),
     .abort           (bridge_abort),
     .result_error    (bridge_error),
+    .result_acknowledge (bridge_acknowledge),
+    .result_armed    (bridge_armed),
     .result_rdata    (bridge_rdata),
     .sample_reset    (sample_reset),
     .sample_busy     (sample_busy),
@@ -221,6 +225,9 @@
     .error           (loader_error),
     .rdata           (loader_rdata),
     .irq             (sample_irq),
+    .bridge_acknowledge (bridge_acknowledge),
+    .bridge_armed    (bridge_armed),
+    .bridge_error    (bridge_error),
     .library_access  (library_access),
     .refill_read     (refill_read),
     .refill_address  (refill_address),
