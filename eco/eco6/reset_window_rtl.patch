--- a/rtl/cdeq_ahb_regs.sv
+++ b/rtl/cdeq_ahb_regs.sv
@@ -59,6 +59,8 @@
   logic        pending;
   logic        pending_next;
   logic        held;
+  logic        held_next;
+  logic [1:0]  load_age;
   logic        held_error;
   logic        held_fabric;
   logic        taken;
@@ -82,15 +84,26 @@
   assign early_error = address_error || (sample_space && sample_reset);
 
   // ------------------------------------------------------------ held transfer
-  // The address phase is kept for the transfer that the state machine
-  // takes, and for any transfer while the logic is in reset. Such a
-  // transfer stays pending while its data phase is open and until it is
+  // Every address phase is kept. Outside a reset of the bus, one completes
+  // only while the state machine is idle. After such a reset, whose
+  // interconnect returns HREADY high while no slave holds a data phase, one
+  // can complete while the slave still serves an earlier transfer; the
+  // slave then drops the earlier transfer, unless it was passed to the
+  // bridge, and takes the new one in the next cycle.
+  //
+  // A transfer stays pending while its data phase is open and until it is
   // passed to the bridge. One still pending when the domain reset ends is
-  // held and taken in the first cycle out of reset, as if its address
-  // phase were then on the bus, so a transfer presented after the release
-  // of the reset port is served once.
-  assign load         = transfer && (state == AHB_IDLE || !reset_n);
+  // held and taken in the first cycle out of reset, as if its address phase
+  // were then on the bus, if its address phase completed at one of the last
+  // four edges before that cycle. Those are the edges after the release of
+  // the reset port, as the reset synchronizer ends the domain reset at the
+  // fourth edge after the release. A transfer whose address phase completed
+  // earlier was met by the reset port, either in its address phase, when a
+  // master in reset drives no transfer, or in its data phase, when the
+  // master no longer drives its write data; it is dropped.
+  assign load         = transfer;
   assign pending_next = ahb_hready ? load : pending && !(bridge_start && reset_n);
+  assign held_next    = pending_next && (load || load_age != 2'd3);
 
   always_ff @(posedge clk) begin
     if (load) begin
@@ -105,11 +118,19 @@
     pending <= pending_next;
   end
 
+  // edges since the last address phase, up to three
   always_ff @(posedge clk) begin
-    if (reset_n)
-      held <= 1'b0;
+    if (load)
+      load_age <= 2'd0;
+    else if (load_age != 2'd3)
+      load_age <= load_age + 2'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      held <= held_next;
     else
-      held <= pending_next;
+      held <= load && state != AHB_IDLE;
   end
 
   assign taken        = transfer || held;
@@ -189,12 +210,18 @@
         end
       end
     endcase
+
+    if (load && state != AHB_IDLE) begin
+      state_next     = AHB_IDLE;
+      hreadyout_next = 1'b0;
+      hresp_next     = 1'b0;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       state         <= AHB_IDLE;
-      hreadyout_q   <= !pending_next;
+      hreadyout_q   <= !held_next;
       ahb_hresp     <= 1'b0;
       ahb_hrdata    <= '0;
     end else begin
--- a/rtl/cdeq_domain_bridge.sv
+++ b/rtl/cdeq_domain_bridge.sv
@@ -53,6 +53,11 @@
   logic        refuse;
   logic        result_error;
   logic        reset_error;
+  logic [1:0]  notice;
+  logic [1:0]  notice_next;
+  logic        notice_clear;
+  logic        notice_ack;
+  logic        notice_ack_synced;
 
   // ------------------------------------------------------------ fabric side
   cdeq_sync u_acknowledge_sync (
@@ -67,15 +72,25 @@
     .data_out (busy_synced)
   );
 
+  // The sample side's reset reaches the fabric side as its notice, held
+  // until the fabric side has seen it, so a reset of any length is seen.
   cdeq_sync u_running_sync (
     .clk      (clk_fabric),
-    .data_in  (sample_reset_n),
+    .data_in  (notice_clear),
     .data_out (sample_running)
   );
 
   assign sample_reset = !sample_running;
   assign sample_busy  = busy_synced && sample_running;
 
+  // The notice is acknowledged one cycle after it is seen.
+  always_ff @(posedge clk_fabric) begin
+    if (!fabric_reset_n)
+      notice_ack <= 1'b0;
+    else
+      notice_ack <= sample_reset;
+  end
+
   // The sample side decides every request that is raised, also one that
   // meets its reset, and answers each with the acknowledge, so the fabric
   // side ends an access only on the synchronized acknowledge.
@@ -117,10 +132,46 @@
     .data_out (request_synced)
   );
 
-  // A request seen while the sample domain is in reset, or still high when
-  // the reset ends, was raised before the reset ended, so it is answered
-  // with an error and not performed. A request is taken only once the
-  // loader's partition status has settled after a reset or a load.
+  cdeq_sync u_notice_ack_sync (
+    .clk      (clk_sample),
+    .data_in  (notice_ack),
+    .data_out (notice_ack_synced)
+  );
+
+  // Reset notice, a four-phase handshake with the fabric side:
+  //   00  idle
+  //   10  notice raised, waiting for the fabric side's acknowledge
+  //   01  notice done, waiting for the acknowledge to fall
+  //   11  reset met while the acknowledge was high: waiting for it to fall
+  //       before the notice is raised again
+  // A reset keeps a raised notice and moves the handshake to 10 otherwise,
+  // or to 11 while the acknowledge is high, so that an acknowledge of a
+  // notice that has fallen never ends it. The fabric side acknowledges one
+  // clk_fabric cycle after it sees the notice, and it raises no request
+  // while it sees it, so a request raised before the fabric side saw the
+  // notice reaches the sample side before the acknowledge does. The
+  // notice's inverse, which the fabric side synchronizes, is a register of
+  // its own, so that no gate drives the synchronizer.
+  always_comb begin
+    notice_next = notice;
+    if (!sample_reset_n)
+      notice_next = {1'b1, notice != 2'b10 && notice_ack_synced};
+    else if (notice == 2'b10 && notice_ack_synced)
+      notice_next = 2'b01;
+    else if (notice[0] && !notice_ack_synced)
+      notice_next = {notice[1], 1'b0};
+  end
+
+  always_ff @(posedge clk_sample) begin
+    notice       <= notice_next;
+    notice_clear <= notice_next != 2'b10;
+  end
+
+  // A request seen while the sample domain is in reset, or before the
+  // fabric side has seen the reset's notice, may belong to an access that
+  // the reset met, so it is answered with an error and not performed. A
+  // request is taken only once the loader's partition status has settled
+  // after a reset or a load.
   assign sample_idle = !request_valid && !acknowledge;
   assign take        = sample_idle && request_synced && armed && loader_settled;
   assign refuse      = sample_idle && request_synced && !armed;
@@ -128,7 +179,7 @@
   always_ff @(posedge clk_sample) begin
     if (!sample_reset_n)
       armed <= 1'b0;
-    else if (!request_synced)
+    else if (!request_synced && !notice[1])
       armed <= 1'b1;
   end
 
