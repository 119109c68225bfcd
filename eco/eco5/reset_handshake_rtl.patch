--- a/rtl/cdeq_ahb_regs.sv
+++ b/rtl/cdeq_ahb_regs.sv
@@ -25,7 +25,6 @@
   output logic [31:0] bridge_wdata,
   input  logic        bridge_ready,
   input  logic        bridge_done,
-  input  logic        bridge_abort,
   input  logic        bridge_error,
   input  logic [31:0] bridge_rdata,
   input  logic        sample_reset,
@@ -52,8 +51,19 @@
   logic        transfer;
   logic        fabric_space;
   logic        sample_space;
+  logic        address_error;
   logic        early_error;
+  logic        fabric_read_high;
   logic [31:0] fabric_rdata;
+  logic        load;
+  logic        pending;
+  logic        pending_next;
+  logic        held;
+  logic        held_error;
+  logic        held_fabric;
+  logic        taken;
+  logic        taken_error;
+  logic        taken_fabric;
   logic [5:0]  data_address;
   logic        data_write;
   logic [31:0] data_wdata;
@@ -64,21 +74,51 @@
   assign fabric_space = ahb_haddr[9:3] == 7'd0;
   assign sample_space = ahb_haddr[9:8] == 2'b01;
 
-  assign early_error = ahb_hsize != SIZE_WORD
-                    || ahb_haddr[1:0] != 2'b00
-                    || !(fabric_space || sample_space)
-                    || (fabric_space && ahb_hwrite)
-                    || (sample_space && sample_reset);
-
-  assign fabric_rdata = ahb_haddr[2] ? {30'd0, sample_busy, sample_reset} : ID_VALUE;
+  assign address_error = ahb_hsize != SIZE_WORD
+                      || ahb_haddr[1:0] != 2'b00
+                      || !(fabric_space || sample_space)
+                      || (fabric_space && ahb_hwrite);
+
+  assign early_error = address_error || (sample_space && sample_reset);
+
+  // ------------------------------------------------------------ held transfer
+  // The address phase is kept for the transfer that the state machine
+  // takes, and for any transfer while the logic is in reset. Such a
+  // transfer stays pending while its data phase is open and until it is
+  // passed to the bridge. One still pending when the domain reset ends is
+  // held and taken in the first cycle out of reset, as if its address
+  // phase were then on the bus, so a transfer presented after the release
+  // of the reset port is served once.
+  assign load         = transfer && (state == AHB_IDLE || !reset_n);
+  assign pending_next = ahb_hready ? load : pending && !(bridge_start && reset_n);
 
   always_ff @(posedge clk) begin
-    if (transfer) begin
+    if (load) begin
       data_address <= ahb_haddr[7:2];
       data_write   <= ahb_hwrite;
+      held_error   <= address_error;
+      held_fabric  <= fabric_space;
     end
   end
 
+  always_ff @(posedge clk) begin
+    pending <= pending_next;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_n)
+      held <= 1'b0;
+    else
+      held <= pending_next;
+  end
+
+  assign taken        = transfer || held;
+  assign taken_fabric = held ? held_fabric : fabric_space;
+  assign taken_error  = held ? held_error || (!held_fabric && sample_reset) : early_error;
+
+  assign fabric_read_high = held ? data_address[0] : ahb_haddr[2];
+  assign fabric_rdata     = fabric_read_high ? {30'd0, sample_busy, sample_reset} : ID_VALUE;
+
   // ------------------------------------------------------------ bridged access
   // The write data is taken in the first cycle of the data phase, and the
   // request waits two more cycles. A fabric reset asserted before that
@@ -112,13 +152,13 @@
       AHB_IDLE: begin
         hreadyout_next = 1'b1;
         hresp_next     = 1'b0;
-        if (transfer && early_error) begin
+        if (taken && taken_error) begin
           state_next     = AHB_ERROR;
           hreadyout_next = 1'b0;
           hresp_next     = 1'b1;
-        end else if (transfer && fabric_space) begin
+        end else if (taken && taken_fabric) begin
           hrdata_next = fabric_rdata;
-        end else if (transfer) begin
+        end else if (taken) begin
           state_next     = AHB_START;
           hreadyout_next = 1'b0;
         end
@@ -139,7 +179,7 @@
       end
 
       AHB_WAIT: begin
-        if (bridge_abort || (bridge_done && bridge_error)) begin
+        if (bridge_done && bridge_error) begin
           state_next = AHB_ERROR;
           hresp_next = 1'b1;
         end else if (bridge_done) begin
@@ -154,7 +194,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       state         <= AHB_IDLE;
-      hreadyout_q   <= 1'b1;
+      hreadyout_q   <= !pending_next;
       ahb_hresp     <= 1'b0;
       ahb_hrdata    <= '0;
     end else begin
@@ -168,9 +208,10 @@
   // ------------------------------------------------------------ ready
   // HREADYOUT is high while the reset port is asserted, as AHB-Lite asks,
   // and low from its release until the domain reset ends, so a transfer
-  // presented in that window waits instead of being dropped. The release
-  // stage falls with the port at once, so even a pulse shorter than the
-  // synchronizer keeps it low until the domain reset it causes has ended.
+  // presented in that window waits, and then until the held transfer is
+  // answered. The release stage falls with the port at once, so even a
+  // pulse shorter than the synchronizer keeps it low until the domain
+  // reset it causes has ended.
   assign ahb_hreadyout = !reset_port_n || (release_n && reset_n && hreadyout_q);
 
 endmodule
--- a/rtl/cdeq_domain_bridge.sv
+++ b/rtl/cdeq_domain_bridge.sv
@@ -12,8 +12,7 @@
   input  logic [31:0] start_wdata,
   output logic        ready,
   output logic        done,
-  output logic        abort,
-  output logic        result_error,
+  output logic        response_error,
   output logic [31:0] result_rdata,
   output logic        sample_reset,
   output logic        sample_busy,
@@ -25,6 +24,7 @@
   output logic [5:0]  request_address,
   output logic        request_write,
   output logic [31:0] request_wdata,
+  input  logic        loader_settled,
   input  logic        loader_hit,
   input  logic        loader_error,
   input  logic [31:0] loader_rdata,
@@ -51,6 +51,8 @@
   logic        sample_idle;
   logic        take;
   logic        refuse;
+  logic        result_error;
+  logic        reset_error;
 
   // ------------------------------------------------------------ fabric side
   cdeq_sync u_acknowledge_sync (
@@ -74,16 +76,18 @@
   assign sample_reset = !sample_running;
   assign sample_busy  = busy_synced && sample_running;
 
+  // The sample side decides every request that is raised, also one that
+  // meets its reset, and answers each with the acknowledge, so the fabric
+  // side ends an access only on the synchronized acknowledge.
   assign ready = !request && !acknowledge_synced && !busy_synced && sample_running && restart_wait == 2'd0;
-  assign done  = request && acknowledge_synced && sample_running;
-  assign abort = request && !sample_running;
+  assign done  = request && acknowledge_synced;
 
   always_ff @(posedge clk_fabric) begin
     if (!fabric_reset_n)
       request <= 1'b0;
     else if (start)
       request <= 1'b1;
-    else if (done || abort)
+    else if (done)
       request <= 1'b0;
   end
 
@@ -113,10 +117,12 @@
     .data_out (request_synced)
   );
 
-  // A request still high when the sample reset ends was raised before it,
-  // so it is answered with an error and not performed.
+  // A request seen while the sample domain is in reset, or still high when
+  // the reset ends, was raised before the reset ended, so it is answered
+  // with an error and not performed. A request is taken only once the
+  // loader's partition status has settled after a reset or a load.
   assign sample_idle = !request_valid && !acknowledge;
-  assign take        = sample_idle && request_synced && armed;
+  assign take        = sample_idle && request_synced && armed && loader_settled;
   assign refuse      = sample_idle && request_synced && !armed;
 
   always_ff @(posedge clk_sample) begin
@@ -135,7 +141,7 @@
 
   always_ff @(posedge clk_sample) begin
     if (!sample_reset_n)
-      acknowledge <= 1'b0;
+      acknowledge <= request_synced;
     else if (request_valid || refuse)
       acknowledge <= 1'b1;
     else if (!request_synced)
@@ -161,13 +167,30 @@
   end
 
   always_ff @(posedge clk_sample) begin
-    if (request_valid) begin
+    if (request_valid)
       result_rdata <= loader_rdata | library_rdata;
-      result_error <= !(loader_hit || library_hit) || loader_error || library_error;
-    end else if (refuse) begin
+    else if (refuse)
       result_rdata <= '0;
+  end
+
+  always_ff @(posedge clk_sample) begin
+    if (request_valid)
+      result_error <= !(loader_hit || library_hit) || loader_error || library_error;
+    else if (refuse)
       result_error <= 1'b1;
+  end
+
+  // A request answered in reset gets an error, and an answer given before the
+  // reset keeps its result.
+  always_ff @(posedge clk_sample) begin
+    if (!sample_reset_n) begin
+      if (!acknowledge)
+        reset_error <= 1'b1;
+    end else if (request_valid || refuse) begin
+      reset_error <= 1'b0;
     end
   end
 
+  assign response_error = result_error || reset_error;
+
 endmodule
--- a/rtl/cdeq_loader.sv
+++ b/rtl/cdeq_loader.sv
@@ -12,6 +12,7 @@
   input  logic [5:0]                         request_address,
   input  logic                               request_write,
   input  logic [27:0]                        request_wdata,
+  output logic                               settled,
   output logic                               hit,
   output logic                               error,
   output logic [31:0]                        rdata,
@@ -56,7 +57,8 @@
   // A command reaches a partition through its channel register, takes
   // effect there one cycle later, and the status comes back through
   // another register, so status is trusted only this many cycles after
-  // the last command.
+  // the last command or the reset. The bridge passes no request to the
+  // loader before then.
   localparam logic [1:0]          STATUS_DELAY = 2'd3;
 
   typedef enum logic [2:0] {
@@ -91,7 +93,6 @@
   logic [STREAMS-1:0]    busy_status;
   logic [STREAMS-1:0]    pending_status;
   logic [1:0]            status_wait;
-  logic                  settled;
   logic [STREAMS-1:0]    stream_busy;
   logic                  roles_settled;
   logic                  combiners_idle;
@@ -126,6 +127,7 @@
   logic                  sweep_load;
   logic                  restart;
   logic                  at_last;
+  logic                  last_pass;
   logic [SET_BITS-1:0]   next_candidate;
   logic [7:0]            dwell_count;
   logic [STREAMS-1:0]    included;
@@ -383,21 +385,26 @@
   // ------------------------------------------------------------ sweep control
   // A refill met by the sweep holds its next load, and the sweep loads
   // FIRST_CAND again as soon as the refill has ended and the included
-  // combiners are idle, even in the middle of a dwell.
+  // combiners are idle, even in the middle of a dwell. The end of a pass
+  // issues no load, so SWEEP_DONE does not wait for the combiners. Where
+  // one is still busy, the sweep returns to idle in the next cycle, once
+  // SWEEP_ENABLE has cleared.
   assign sweep_busy     = sweep_state != SWEEP_IDLE;
   assign sweep_ready    = sweep_enable && banks_valid && !refill_busy && !all_skipped && loads_idle;
   assign at_last        = candidate == last_candidate;
   assign sweep_start    = sweep_state == SWEEP_IDLE && sweep_ready;
   assign sweep_resume   = sweep_busy && restart && sweep_ready;
   assign sweep_advance  = sweep_state == SWEEP_NEXT && !restart && sweep_ready;
-  assign sweep_finish   = sweep_advance && at_last && !sweep_loop;
-  assign sweep_load     = sweep_start || sweep_resume || (sweep_advance && !sweep_finish);
+  assign last_pass      = at_last && !sweep_loop;
+  assign sweep_finish   = sweep_state == SWEEP_NEXT && !restart && last_pass
+                       && sweep_enable && banks_valid && !refill_busy && !all_skipped;
+  assign sweep_load     = sweep_start || sweep_resume || (sweep_advance && !last_pass);
   assign next_candidate = (sweep_start || restart || at_last) ? first_candidate : candidate + 1'b1;
 
   always_ff @(posedge clk) begin
     if (!reset_n || !sweep_enable || all_skipped) begin
       sweep_state <= SWEEP_IDLE;
-    end else if (sweep_finish) begin
+    end else if (sweep_advance && last_pass) begin
       sweep_state <= SWEEP_IDLE;
     end else if (sweep_load) begin
       sweep_state <= SWEEP_SWAP;
--- a/rtl/rishi_cdeq.sv
+++ b/rtl/rishi_cdeq.sv
@@ -54,7 +54,6 @@
   logic [31:0] bridge_wdata;
   logic        bridge_ready;
   logic        bridge_done;
-  logic        bridge_abort;
   logic        bridge_error;
   logic [31:0] bridge_rdata;
   logic        sample_reset;
@@ -65,6 +64,7 @@
   logic        request_write;
   logic [31:0] request_wdata;
   logic        loader_hit;
+  logic        loader_settled;
   logic        loader_error;
   logic [31:0] loader_rdata;
   logic        library_hit;
@@ -149,7 +149,6 @@
     .bridge_wdata   (bridge_wdata),
     .bridge_ready   (bridge_ready),
     .bridge_done    (bridge_done),
-    .bridge_abort   (bridge_abort),
     .bridge_error   (bridge_error),
     .bridge_rdata   (bridge_rdata),
     .sample_reset   (sample_reset),
@@ -172,8 +171,7 @@
     .start_wdata     (bridge_wdata),
     .ready           (bridge_ready),
     .done            (bridge_done),
-    .abort           (bridge_abort),
-    .result_error    (bridge_error),
+    .response_error  (bridge_error),
     .result_rdata    (bridge_rdata),
     .sample_reset    (sample_reset),
     .sample_busy     (sample_busy),
@@ -183,6 +181,7 @@
     .request_address (request_address),
     .request_write   (request_write),
     .request_wdata   (request_wdata),
+    .loader_settled  (loader_settled),
     .loader_hit      (loader_hit),
     .loader_error    (loader_error),
     .loader_rdata    (loader_rdata),
@@ -217,6 +216,7 @@
     .request_address (request_address),
     .request_write   (request_write),
     .request_wdata   (request_wdata[27:0]),
+    .settled         (loader_settled),
     .hit             (loader_hit),
     .error           (loader_error),
     .rdata           (loader_rdata),
