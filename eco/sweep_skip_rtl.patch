diff -ruN a/rtl/cdeq_loader.sv b/rtl/cdeq_loader.sv
--- a/rtl/cdeq_loader.sv
+++ b/rtl/cdeq_loader.sv
@@ -11,7 +11,7 @@
   input  logic                               request_valid,
   input  logic [5:0]                         request_address,
   input  logic                               request_write,
-  input  logic [23:0]                        request_wdata,
+  input  logic [27:0]                        request_wdata,
   output logic                               hit,
   output logic                               error,
   output logic [31:0]                        rdata,
@@ -23,8 +23,7 @@
   input  logic [LIB_BITS-1:0]                sram0_data,
   input  logic [LIB_BITS-1:0]                sram1_data,
 
-  input  logic                               frame_valid,
-  input  logic                               frame_sof,
+  input  logic [STREAMS-1:0]                 frame,
 
   output logic [STREAMS-1:0]                 stream_reset_n,
   output logic [STREAMS-1:0]                 bank_wr_en,
@@ -84,6 +83,7 @@
   logic [SET_BITS-1:0]   first_candidate;
   logic [SET_BITS-1:0]   last_candidate;
   logic [7:0]            dwell;
+  logic [STREAMS-1:0]    skip;
   logic [SET_BITS-1:0]   candidate;
 
   // partition status
@@ -95,6 +95,8 @@
   logic [STREAMS-1:0]    stream_busy;
   logic                  roles_settled;
   logic                  combiners_idle;
+  logic [STREAMS-1:0]    roles_taken;
+  logic                  roles_differ;
 
   // refill
   refill_state_t         refill_state;
@@ -126,7 +128,14 @@
   logic                  at_last;
   logic [SET_BITS-1:0]   next_candidate;
   logic [7:0]            dwell_count;
-  logic                  frame;
+  logic [STREAMS-1:0]    included;
+  logic [STREAMS-1:0]    waiting;
+  logic [STREAMS-1:0]    counted;
+  logic                  all_skipped;
+  logic                  loads_idle;
+  logic                  swapped;
+  logic                  counted_frame;
+  logic                  dwell_done;
 
   // register access
   logic                  register_write;
@@ -155,7 +164,7 @@
   assign write_sweep_cfg  = register_write && request_address == REG_SWEEP_CFG;
   assign write_tap_select = register_write && request_address == REG_TAP_SELECT;
 
-  assign refill_refused = refill_busy || request_wdata[6:0] > FIRST_MAX;
+  assign refill_refused = refill_busy || roles_differ || request_wdata[6:0] > FIRST_MAX;
   assign tap_refused    = refill_busy
                        || sweep_busy
                        || sweep_start
@@ -180,7 +189,7 @@
       REG_IRQ_STATUS:   rdata = {30'd0, irq_status};
       REG_IRQ_ENABLE:   rdata = {30'd0, irq_enable};
       REG_REFILL:       rdata = {25'd0, refill_first};
-      REG_SWEEP_CFG:    rdata = {8'd0, dwell, 2'd0, last_candidate, 2'd0, first_candidate};
+      REG_SWEEP_CFG:    rdata = {4'd0, skip, dwell, 2'd0, last_candidate, 2'd0, first_candidate};
       REG_SWEEP_STATUS: rdata = {26'd0, candidate};
       default:          rdata = '0;
     endcase
@@ -194,7 +203,7 @@
     end else if (write_ctrl) begin
       sweep_enable <= request_wdata[0];
       sweep_loop   <= request_wdata[1];
-    end else if (sweep_finish) begin
+    end else if (sweep_finish || all_skipped) begin
       sweep_enable <= 1'b0;
     end
   end
@@ -204,10 +213,12 @@
       first_candidate <= '0;
       last_candidate  <= SET_MAX;
       dwell           <= '0;
+      skip            <= '0;
     end else if (write_sweep_cfg) begin
       first_candidate <= request_wdata[5:0];
       last_candidate  <= request_wdata[13:8];
       dwell           <= request_wdata[23:16];
+      skip            <= request_wdata[27:24];
     end
   end
 
@@ -255,11 +266,17 @@
   assign roles_settled  = settled && active_status == {STREAMS{role}};
   assign combiners_idle = settled && busy_status == '0;
 
+  // A partition whose combiner is still busy takes the new role at its own
+  // swap, so it does not hold up the end of a refill. A new refill waits
+  // for every partition to report the role.
+  assign roles_taken    = active_status ~^ {STREAMS{role}};
+  assign roles_differ   = roles_taken != '1;
+
   // ------------------------------------------------------------ refill control
   assign refill_busy = refill_state != REFILL_IDLE;
   assign refill_read = refill_state == REFILL_READ && !library_access;
   assign role_flip   = refill_state == REFILL_DRAIN && !data_valid && !half_valid;
-  assign refill_done = refill_state == REFILL_FINISH && roles_settled;
+  assign refill_done = refill_state == REFILL_FINISH && settled && (roles_taken | busy_status) == '1;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -337,13 +354,34 @@
     upper_half[1] <= sram_data[1][LIB_BITS-1:BANK_BITS];
   end
 
+  // ------------------------------------------------------------ sweep streams
+  // SKIP is sampled at each load. A bit set later removes its stream from
+  // the swap wait and the dwell at once, and for the rest of that load, so
+  // a bit cleared later waits for the next load. The dwell counts frames of
+  // the lowest-numbered stream still waited for.
+  assign all_skipped   = skip == '1;
+  assign loads_idle    = settled && (busy_status & ~skip) == '0;
+  assign waiting       = included & ~skip;
+  assign counted       = waiting & (~waiting + STREAMS'(1));
+  assign counted_frame = (frame & counted) != '0;
+  assign swapped       = settled && (busy_status & waiting) == '0;
+  assign dwell_done    = waiting == '0 || (counted_frame && dwell_count == dwell);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      included <= '0;
+    else if (sweep_load)
+      included <= ~skip;
+    else
+      included <= waiting;
+  end
+
   // ------------------------------------------------------------ sweep control
   // A refill met by the sweep holds its next load, and the sweep loads
-  // FIRST_CAND again as soon as the refill has ended and the combiners are
-  // idle, even in the middle of a dwell.
-  assign frame          = frame_valid && frame_sof;
+  // FIRST_CAND again as soon as the refill has ended and the included
+  // combiners are idle, even in the middle of a dwell.
   assign sweep_busy     = sweep_state != SWEEP_IDLE;
-  assign sweep_ready    = sweep_enable && banks_valid && !refill_busy && combiners_idle;
+  assign sweep_ready    = sweep_enable && banks_valid && !refill_busy && !all_skipped && loads_idle;
   assign at_last        = candidate == last_candidate;
   assign sweep_start    = sweep_state == SWEEP_IDLE && sweep_ready;
   assign sweep_resume   = sweep_busy && restart && sweep_ready;
@@ -353,15 +391,15 @@
   assign next_candidate = (sweep_start || restart || at_last) ? first_candidate : candidate + 1'b1;
 
   always_ff @(posedge clk) begin
-    if (!reset_n || !sweep_enable) begin
+    if (!reset_n || !sweep_enable || all_skipped) begin
       sweep_state <= SWEEP_IDLE;
     end else if (sweep_finish) begin
       sweep_state <= SWEEP_IDLE;
     end else if (sweep_load) begin
       sweep_state <= SWEEP_SWAP;
-    end else if (sweep_state == SWEEP_SWAP && combiners_idle) begin
+    end else if (sweep_state == SWEEP_SWAP && swapped) begin
       sweep_state <= SWEEP_DWELL;
-    end else if (sweep_state == SWEEP_DWELL && frame && dwell_count == dwell) begin
+    end else if (sweep_state == SWEEP_DWELL && dwell_done) begin
       sweep_state <= SWEEP_NEXT;
     end
   end
@@ -369,7 +407,7 @@
   always_ff @(posedge clk) begin
     if (sweep_state != SWEEP_DWELL)
       dwell_count <= '0;
-    else if (frame)
+    else if (counted_frame)
       dwell_count <= dwell_count + 8'd1;
   end
 
@@ -391,7 +429,7 @@
 
   // ------------------------------------------------------------ tap loads
   assign issue_load = sweep_load || select_taps;
-  assign load_mask  = select_taps ? request_wdata[11:8] : '1;
+  assign load_mask  = select_taps ? request_wdata[11:8] : ~skip;
   assign load_set   = select_taps ? request_wdata[SET_BITS-1:0] : next_candidate;
 
   // ------------------------------------------------------------ channel registers
diff -ruN a/rtl/cdeq_port_regs.sv b/rtl/cdeq_port_regs.sv
--- a/rtl/cdeq_port_regs.sv
+++ b/rtl/cdeq_port_regs.sv
@@ -13,7 +13,8 @@
   input  logic [WIDTH-1:0] data_in,
   output logic             valid_out,
   output logic             sof_out,
-  output logic [WIDTH-1:0] data_out
+  output logic [WIDTH-1:0] data_out,
+  output logic             frame_out
 );
 
   logic             stage_valid;
@@ -45,4 +46,11 @@
     data_out  <= keep_word ? stage_data : '0;
   end
 
+  // ------------------------------------------------------------ frame tap
+  // A copy of valid and start of frame of the second stage, for the
+  // sweep's dwell count, so that the loader does not load the output nets.
+  always_ff @(posedge clk) begin
+    frame_out <= last_valid && stage_sof;
+  end
+
 endmodule
diff -ruN a/rtl/rishi_cdeq.sv b/rtl/rishi_cdeq.sv
--- a/rtl/rishi_cdeq.sv
+++ b/rtl/rishi_cdeq.sv
@@ -83,6 +83,7 @@
   logic [STREAMS-1:0]                 stream_reset_n;
   logic [STREAMS-1:0]                 din_valid;
   logic [STREAMS-1:0]                 din_sof;
+  logic [STREAMS-1:0]                 stream_frame;
   logic [STREAMS-1:0][DIN_WIDTH-1:0]  din_data;
   logic [STREAMS-1:0]                 dout_valid;
   logic [STREAMS-1:0]                 dout_sof;
@@ -215,7 +216,7 @@
     .request_valid   (request_valid),
     .request_address (request_address),
     .request_write   (request_write),
-    .request_wdata   (request_wdata[23:0]),
+    .request_wdata   (request_wdata[27:0]),
     .hit             (loader_hit),
     .error           (loader_error),
     .rdata           (loader_rdata),
@@ -225,8 +226,7 @@
     .refill_address  (refill_address),
     .sram0_data      (sram0_data),
     .sram1_data      (sram1_data),
-    .frame_valid     (din_valid[0]),
-    .frame_sof       (din_sof[0]),
+    .frame           (stream_frame),
     .stream_reset_n  (stream_reset_n),
     .bank_wr_en      (bank_wr_en),
     .bank_wr_addr    (bank_wr_addr),
@@ -240,6 +240,10 @@
   );
 
   // ------------------------------------------------------------ input port registers
+  // Stream 0's frame tap is its partition's input, as in release 1.0; the
+  // taps of streams 1 to 3 are flops in their port registers.
+  assign stream_frame[0] = din_valid[0] && din_sof[0];
+
   cdeq_port_regs #(.WIDTH(DIN_WIDTH)) u_rx_port0 (
     .clk       (clk_top_sample),
     .reset_n   (sample_reset_n),
@@ -248,7 +252,8 @@
     .data_in   (rx_data[0*DIN_WIDTH +: DIN_WIDTH]),
     .valid_out (din_valid[0]),
     .sof_out   (din_sof[0]),
-    .data_out  (din_data[0])
+    .data_out  (din_data[0]),
+    .frame_out ()
   );
 
   cdeq_port_regs #(.WIDTH(DIN_WIDTH)) u_rx_port1 (
@@ -259,7 +264,8 @@
     .data_in   (rx_data[1*DIN_WIDTH +: DIN_WIDTH]),
     .valid_out (din_valid[1]),
     .sof_out   (din_sof[1]),
-    .data_out  (din_data[1])
+    .data_out  (din_data[1]),
+    .frame_out (stream_frame[1])
   );
 
   cdeq_port_regs #(.WIDTH(DIN_WIDTH)) u_rx_port2 (
@@ -270,7 +276,8 @@
     .data_in   (rx_data[2*DIN_WIDTH +: DIN_WIDTH]),
     .valid_out (din_valid[2]),
     .sof_out   (din_sof[2]),
-    .data_out  (din_data[2])
+    .data_out  (din_data[2]),
+    .frame_out (stream_frame[2])
   );
 
   cdeq_port_regs #(.WIDTH(DIN_WIDTH)) u_rx_port3 (
@@ -281,7 +288,8 @@
     .data_in   (rx_data[3*DIN_WIDTH +: DIN_WIDTH]),
     .valid_out (din_valid[3]),
     .sof_out   (din_sof[3]),
-    .data_out  (din_data[3])
+    .data_out  (din_data[3]),
+    .frame_out (stream_frame[3])
   );
 
   // ------------------------------------------------------------ partitions
@@ -389,7 +397,8 @@
     .data_in   (dout_data[0]),
     .valid_out (eq_valid[0]),
     .sof_out   (eq_sof[0]),
-    .data_out  (eq_data[0*DOUT_WIDTH +: DOUT_WIDTH])
+    .data_out  (eq_data[0*DOUT_WIDTH +: DOUT_WIDTH]),
+    .frame_out ()
   );
 
   cdeq_port_regs #(.WIDTH(DOUT_WIDTH), .ZERO_INVALID(1'b1)) u_eq_port1 (
@@ -400,7 +409,8 @@
     .data_in   (dout_data[1]),
     .valid_out (eq_valid[1]),
     .sof_out   (eq_sof[1]),
-    .data_out  (eq_data[1*DOUT_WIDTH +: DOUT_WIDTH])
+    .data_out  (eq_data[1*DOUT_WIDTH +: DOUT_WIDTH]),
+    .frame_out ()
   );
 
   cdeq_port_regs #(.WIDTH(DOUT_WIDTH), .ZERO_INVALID(1'b1)) u_eq_port2 (
@@ -411,7 +421,8 @@
     .data_in   (dout_data[2]),
     .valid_out (eq_valid[2]),
     .sof_out   (eq_sof[2]),
-    .data_out  (eq_data[2*DOUT_WIDTH +: DOUT_WIDTH])
+    .data_out  (eq_data[2*DOUT_WIDTH +: DOUT_WIDTH]),
+    .frame_out ()
   );
 
   cdeq_port_regs #(.WIDTH(DOUT_WIDTH), .ZERO_INVALID(1'b1)) u_eq_port3 (
@@ -422,7 +433,8 @@
     .data_in   (dout_data[3]),
     .valid_out (eq_valid[3]),
     .sof_out   (eq_sof[3]),
-    .data_out  (eq_data[3*DOUT_WIDTH +: DOUT_WIDTH])
+    .data_out  (eq_data[3*DOUT_WIDTH +: DOUT_WIDTH]),
+    .frame_out ()
   );
 
 endmodule
