# ============================================================================
# cmd_refused_bench.patch : bench checks of the refused-command flag
# ============================================================================

--- a/tb/rishi_cdeq_tb.sv
+++ b/tb/rishi_cdeq_tb.sv
@@ -89,6 +89,8 @@
 
   localparam logic [31:0] ID_VALUE        = 32'h4344_4551;
   localparam logic [31:0] SWEEP_CFG_RESET = 32'h0000_2F00;
+  localparam logic [31:0] IRQ_ALL         = 32'h0000_0007;
+  localparam logic [31:0] IRQ_REFUSED     = 32'h0000_0004;
 
   localparam int  STATUS_REFILL_BUSY = 0;
   localparam int  STATUS_SWEEP_BUSY  = 1;
@@ -149,6 +151,20 @@
   localparam int  RESTART_OFFSETS     = 16;
   localparam int  RELEASE_EDGES       = 4;
 
+  // ------------------------------------------------------------ refused commands
+  // irq is synchronized to clk_fabric as the acknowledge is, and
+  // CMD_REFUSED is set at the edge that raises the acknowledge, so irq
+  // follows a refusal or an enable write about when its response ends. Two
+  // more fabric edges allow for a register on either side. A sample reset
+  // acts at the third sample edge, about one fabric cycle, and irq then
+  // crosses.
+  localparam int  IRQ_EDGES           = 2;
+  localparam int  IRQ_RESET_EDGES     = 4;
+  localparam int  IRQ_HOLD            = 40;
+  localparam int  REFILL_OFFSETS      = 160;
+  localparam int  REFILL_HOLDS        = 3;
+  localparam int  REFILL_WINDOW       = 4;
+
   // ------------------------------------------------------------ reporting
   localparam int  ERROR_LIMIT         = 20;
 
@@ -1159,8 +1175,9 @@
     ahb_check(REG_CTRL, 32'h3);
     ahb_write(REG_CTRL, 32'h0);
     ahb_check(REG_CTRL, 32'h0);
+    // bit 2 enables CMD_REFUSED from release 1.4
     ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    ahb_check(REG_IRQ_ENABLE, 32'h3);
+    ahb_check(REG_IRQ_ENABLE, IRQ_ALL);
     ahb_write(REG_IRQ_ENABLE, 32'h0);
     // bits [27:24] hold SKIP from release 1.1
     ahb_write(REG_SWEEP_CFG, 32'hFFFF_FFFF);
@@ -1231,6 +1248,7 @@
     ahb_write_error(REG_LIB_CMD, 32'hFFFF_FFFF);
     foreach (values[index])
       ahb_check(REG_LIB_DATA0 + 10'(4 * index), values[index]);
+    ahb_check(REG_IRQ_STATUS, 32'h0);
 
     // REFILL: FIRST above 80, busy, done and W1C
     ahb_write_error(REG_REFILL, 32'd81);
@@ -1250,13 +1268,15 @@
     wait_irq(1'b1);
     ahb_write(REG_IRQ_STATUS, 32'h0);
     ahb_write(REG_IRQ_STATUS, 32'h2);
-    ahb_check(REG_IRQ_STATUS, 32'h1);
+
+    // the refused writes above have set CMD_REFUSED
+    ahb_check(REG_IRQ_STATUS, 32'h5);
     ahb_write(REG_IRQ_ENABLE, 32'h2);
     wait_irq(1'b0);
     ahb_write(REG_IRQ_ENABLE, 32'h1);
     wait_irq(1'b1);
     ahb_write(REG_IRQ_STATUS, 32'h1);
-    ahb_check(REG_IRQ_STATUS, 32'h0);
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED);
     wait_irq(1'b0);
 
     // TAP_SELECT with SET above 47 loads nothing
@@ -1287,6 +1307,7 @@
     ahb_check(REG_SWEEP_CFG, 32'h0000_0100);
     ahb_check(REG_CTRL, 32'h1, 32'h1);
     ahb_check(REG_IRQ_ENABLE, 32'h1);
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED);
     ahb_check(REG_REFILL, 32'd7);
     ahb_check(REG_LIB_ADDR, 32'h0AA);
     ahb_check(REG_STATUS, 32'h0001_FF00, 32'h0001_FFF1);
@@ -1379,6 +1400,467 @@
   endtask
 
   // ==========================================================================
+  // Procedure: refused commands
+  // ==========================================================================
+
+  // Checks irq now and at each of the next falling fabric edges.
+  task automatic irq_within(input logic level, input int edges, input string moment);
+    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
+      if (irq === level)
+        return;
+      if (edge_count < edges)
+        @(negedge clk_fabric);
+    end
+    fail($sformatf("%s: irq %b after %0d fabric cycles, expected %b", moment, irq, edges, level));
+  endtask
+
+  // A command write and a read of IRQ_STATUS queued right behind it, so
+  // that the read is the first access after the response.
+  task automatic command_write(input logic [9:0] address, input logic [31:0] data, input bit refuse,
+                               input logic refused, input string reason);
+    ahb_set(0, 1'b1, address, data);
+    ahb_set(1, 1'b0, REG_IRQ_STATUS, '0);
+    ahb_run(2);
+    if (transfer_result[0] != (refuse ? RESULT_ERROR : RESULT_OKAY))
+      fail($sformatf("%s: write %h to %h got %s, expected %s", reason, data, address,
+                     result_name(transfer_result[0]), refuse ? "ERROR" : "OKAY"));
+    if (transfer_result[1] != RESULT_OKAY || transfer_rdata[1][2] !== refused)
+      fail($sformatf("%s: IRQ_STATUS right after the write: %s %h, expected CMD_REFUSED %b", reason,
+                     result_name(transfer_result[1]), transfer_rdata[1], refused));
+  endtask
+
+  task automatic refused_command(input logic [9:0] address, input logic [31:0] data, input string reason);
+    command_write(address, data, 1'b1, 1'b1, reason);
+  endtask
+
+  task automatic refused_clear();
+    ahb_write(REG_IRQ_STATUS, IRQ_REFUSED);
+    ahb_check(REG_IRQ_STATUS, 32'h0, IRQ_REFUSED);
+  endtask
+
+  // ERROR responses of every other kind, many of them at the command
+  // registers with values that the loader would refuse
+  task automatic other_errors(input logic refused);
+    logic [31:0] expected;
+    expected = refused ? IRQ_REFUSED : 32'h0;
+
+    // transfer size and alignment
+    check_error_size(REG_REFILL, 1'b1);
+    check_error_size(REG_TAP_SELECT, 1'b1);
+    ahb_write_error(REG_REFILL + 10'h1, 32'd81);
+    ahb_write_error(REG_REFILL + 10'h2, 32'd81);
+    ahb_write_error(REG_TAP_SELECT + 10'h3, 32'h0000_0F30);
+    ahb_check(REG_IRQ_STATUS, expected, IRQ_REFUSED);
+
+    // unmapped addresses, RO writes and WO reads
+    ahb_write_error(10'h008, 32'd81);
+    ahb_write_error(10'h128, 32'd81);
+    ahb_write_error(10'h1FC, 32'h0000_0F30);
+    ahb_write_error(10'h310, 32'd81);
+    ahb_write_error(REG_ID, 32'd81);
+    ahb_write_error(REG_STATUS, 32'd81);
+    ahb_write_error(REG_SWEEP_STATUS, 32'h0000_0F30);
+    ahb_read_error(REG_TAP_SELECT);
+    ahb_read_error(REG_LIB_CMD);
+    ahb_check(REG_IRQ_STATUS, expected, IRQ_REFUSED);
+
+    // LIB_CMD other than 1 or 2
+    ahb_write_error(REG_LIB_CMD, 32'h0);
+    ahb_write_error(REG_LIB_CMD, 32'h3);
+    ahb_write_error(REG_LIB_CMD, 32'd81);
+    ahb_check(REG_IRQ_STATUS, expected, IRQ_REFUSED);
+    if (irq !== refused)
+      fail($sformatf("irq %b after ERRORs of other kinds, CMD_REFUSED %b and enabled", irq, refused));
+  endtask
+
+  // A REFILL, library reads, each of which holds the refill for one cycle
+  // (Rishi-CDEQ chromatic dispersion equalizer, section 7.3), a write of
+  // CTRL, and a wait of offset sample cycles
+  task automatic refill_lead(input int holds, input logic [31:0] control, input int offset);
+    ahb_set(0, 1'b1, REG_REFILL, 32'd0);
+    for (int hold = 0; hold < holds; hold++)
+      ahb_set(1 + hold, 1'b1, REG_LIB_CMD, 32'd2);
+    ahb_set(1 + holds, 1'b1, REG_CTRL, control);
+    ahb_run(2 + holds);
+    for (int index = 0; index <= holds + 1; index++)
+      if (transfer_result[index] != RESULT_OKAY)
+        fail($sformatf("REFILL and %0d library reads: transfer %0d got %s", holds, index,
+                       result_name(transfer_result[index])));
+    sample_cycles(offset);
+  endtask
+
+  // First offset after refill_lead at which a TAP_SELECT of no stream is
+  // taken, in steps of eight and then of one
+  task automatic refill_end_offset(input int holds, output int first);
+    int  offset;
+    int  step;
+    bit  taken;
+    first  = -1;
+    offset = 0;
+    step   = 8;
+    while (first < 0 && offset < REFILL_OFFSETS) begin
+      refill_lead(holds, 32'h0, offset);
+      ahb_set(0, 1'b1, REG_TAP_SELECT, 32'h0000_0000);
+      ahb_set(1, 1'b0, REG_IRQ_STATUS, '0);
+      ahb_run(2);
+      taken = (transfer_result[0] == RESULT_OKAY);
+      if (transfer_rdata[1][2] !== !taken)
+        fail($sformatf("TAP_SELECT %0d sample cycles after a REFILL: %s, IRQ_STATUS %h", offset,
+                       result_name(transfer_result[0]), transfer_rdata[1]));
+      wait_refill(REFILL_CLEAR);
+      if (!taken) begin
+        refused_clear();
+        offset += step;
+      end else if (step == 1 || offset == 0) begin
+        first = offset;
+      end else begin
+        offset = offset - step + 1;
+        step   = 1;
+      end
+    end
+  endtask
+
+  // Every reason for refusing REFILL and TAP_SELECT, with no traffic, so
+  // that a loaded stream stays busy
+  task automatic procedure_refused();
+    logic [31:0] data;
+    int          result;
+    int          ends [REFILL_HOLDS];
+
+    // ERRORs of other kinds leave the flag clear, and set
+    wait_bridge_idle();
+    ahb_check(REG_IRQ_STATUS, 32'h0);
+    ahb_write(REG_IRQ_ENABLE, IRQ_REFUSED);
+    ahb_check(REG_IRQ_ENABLE, IRQ_REFUSED);
+    other_errors(1'b0);
+    refused_command(REG_REFILL, 32'd81, "REFILL with FIRST 81");
+    irq_within(1'b1, IRQ_EDGES, "refused REFILL, IRQ_ENABLE [2] set");
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED);
+    ahb_check(REG_REFILL, 32'h0);
+    ahb_check(REG_STATUS, 32'h0, 32'h1 << STATUS_REFILL_BUSY);
+    other_errors(1'b1);
+
+    // write one to clear, bits [1:0] leave it set
+    ahb_write(REG_IRQ_STATUS, 32'h0);
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED);
+    ahb_write(REG_IRQ_STATUS, 32'h3);
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED);
+    if (irq !== 1'b1)
+      fail("irq fell when IRQ_STATUS bits [1:0] were written");
+    ahb_write(REG_IRQ_STATUS, IRQ_REFUSED);
+    irq_within(1'b0, IRQ_EDGES, "CMD_REFUSED cleared");
+    ahb_check(REG_IRQ_STATUS, 32'h0);
+
+    // a clear right behind the refused write finds the flag set
+    ahb_set(0, 1'b1, REG_REFILL, 32'd81);
+    ahb_set(1, 1'b1, REG_IRQ_STATUS, IRQ_REFUSED);
+    ahb_set(2, 1'b0, REG_IRQ_STATUS, '0);
+    ahb_run(3);
+    if (transfer_result[0] != RESULT_ERROR || transfer_result[1] != RESULT_OKAY || transfer_rdata[2] !== 32'h0)
+      fail($sformatf("IRQ_STATUS clear right behind a refused REFILL: %s %s, then %h, expected ERROR OKAY 0",
+                     result_name(transfer_result[0]), result_name(transfer_result[1]), transfer_rdata[2]));
+    irq_within(1'b0, IRQ_EDGES, "CMD_REFUSED cleared right behind the refusal");
+
+    // FIRST at its limits, and a refusal with the flag already set
+    refused_command(REG_REFILL, 32'd127, "REFILL with FIRST 127");
+    refused_command(REG_REFILL, 32'd81, "REFILL with FIRST 81, CMD_REFUSED set");
+    refused_clear();
+    command_write(REG_REFILL, 32'd80, 1'b0, 1'b0, "REFILL with FIRST 80");
+    wait_refill(REFILL_CLEAR);
+    ahb_check(REG_IRQ_STATUS, 32'h0);
+
+    // REFILL and TAP_SELECT while a refill runs
+    ahb_set(0, 1'b1, REG_REFILL, 32'd0);
+    ahb_set(1, 1'b1, REG_REFILL, 32'd16);
+    ahb_set(2, 1'b0, REG_STATUS, '0);
+    ahb_set(3, 1'b0, REG_IRQ_STATUS, '0);
+    ahb_run(4);
+    if (transfer_result[0] != RESULT_OKAY || transfer_result[1] != RESULT_ERROR || transfer_rdata[2][0] !== 1'b1 ||
+        transfer_rdata[3] !== IRQ_REFUSED)
+      fail($sformatf("REFILL while a refill runs: %s %s, STATUS %h, IRQ_STATUS %h", result_name(transfer_result[0]),
+                     result_name(transfer_result[1]), transfer_rdata[2], transfer_rdata[3]));
+    wait_refill(REFILL_CLEAR);
+    ahb_check(REG_REFILL, 32'd0);
+    refused_clear();
+
+    ahb_set(0, 1'b1, REG_REFILL, 32'd8);
+    ahb_set(1, 1'b1, REG_TAP_SELECT, 32'h0000_0F00);
+    ahb_set(2, 1'b0, REG_STATUS, '0);
+    ahb_set(3, 1'b0, REG_IRQ_STATUS, '0);
+    ahb_run(4);
+    if (transfer_result[0] != RESULT_OKAY || transfer_result[1] != RESULT_ERROR || transfer_rdata[2][0] !== 1'b1 ||
+        transfer_rdata[3] !== IRQ_REFUSED)
+      fail($sformatf("TAP_SELECT while a refill runs: %s %s, STATUS %h, IRQ_STATUS %h",
+                     result_name(transfer_result[0]), result_name(transfer_result[1]), transfer_rdata[2],
+                     transfer_rdata[3]));
+    wait_refill(REFILL_CLEAR);
+    ahb_check(REG_STATUS, 32'h0, 32'hFF00);
+    refused_clear();
+
+    // TAP_SELECT with SET above 47
+    refused_command(REG_TAP_SELECT, 32'h0000_0F30, "TAP_SELECT of set 48");
+    refused_clear();
+    refused_command(REG_TAP_SELECT, 32'h0000_013F, "TAP_SELECT of set 63 to stream 0");
+    refused_clear();
+    refused_command(REG_TAP_SELECT, 32'h0000_0830, "TAP_SELECT of set 48 to stream 3");
+    ahb_check(REG_STATUS, 32'h0, 32'hFF00);
+    refused_clear();
+
+    // TAP_SELECT while the sweep dwells on candidate 48, which loads no
+    // stream and, with no traffic, never ends
+    ahb_write(REG_SWEEP_CFG, 32'h0000_3030);
+    ahb_write(REG_CTRL, 32'h1);
+    ahb_poll(REG_STATUS, 32'h1 << STATUS_SWEEP_BUSY, 32'hFF03);
+    refused_command(REG_TAP_SELECT, 32'h0000_0F00, "TAP_SELECT while the sweep dwells");
+    ahb_check(REG_STATUS, 32'h1 << STATUS_SWEEP_BUSY, 32'hFF03);
+    refused_clear();
+
+    // a REFILL taken while the sweep dwells holds the sweep
+    command_write(REG_REFILL, 32'd0, 1'b0, 1'b0, "REFILL while the sweep dwells");
+    refused_command(REG_TAP_SELECT, 32'h0000_0F00, "TAP_SELECT while a refill holds the sweep");
+    wait_refill(REFILL_CLEAR);
+    ahb_poll(REG_STATUS, 32'h1 << STATUS_SWEEP_BUSY, 32'hFF03);
+    refused_clear();
+
+    // The end of a refill, with the sweep idle, for each number of library
+    // reads that hold it a cycle. TAP_SELECT with no stream loads nothing.
+    ahb_write(REG_CTRL, 32'h0);
+    ahb_poll(REG_STATUS, 32'h0, 32'h1 << STATUS_SWEEP_BUSY);
+    for (int holds = 0; holds < REFILL_HOLDS; holds++) begin
+      refill_end_offset(holds, ends[holds]);
+      note($sformatf("TAP_SELECT taken from %0d sample cycles after a REFILL and %0d library reads", ends[holds],
+                     holds));
+      if (ends[holds] < REFILL_WINDOW)
+        fail($sformatf("no TAP_SELECT refused by a REFILL and %0d library reads", holds));
+    end
+
+    // The same moments with SWEEP_ENABLE written during the refill, so
+    // that the sweep starts when the refill ends and meets TAP_SELECT
+    for (int holds = 0; holds < REFILL_HOLDS; holds++) begin
+      for (int offset = ends[holds] - REFILL_WINDOW; offset <= ends[holds] + REFILL_WINDOW; offset++) begin
+        refill_lead(holds, 32'h1, offset);
+        ahb_set(0, 1'b1, REG_TAP_SELECT, 32'h0000_0F00);
+        ahb_set(1, 1'b0, REG_IRQ_STATUS, '0);
+        ahb_run(2);
+        if (transfer_result[0] != RESULT_ERROR || transfer_rdata[1][2] !== 1'b1)
+          fail($sformatf("TAP_SELECT %0d cycles after a REFILL, %0d library reads and SWEEP_ENABLE: %s, IRQ_STATUS %h",
+                         offset, holds, result_name(transfer_result[0]), transfer_rdata[1]));
+        ahb_poll(REG_STATUS, 32'h1 << STATUS_SWEEP_BUSY, 32'hFF03);
+        ahb_write(REG_CTRL, 32'h0);
+        ahb_poll(REG_STATUS, 32'h0, 32'h1 << STATUS_SWEEP_BUSY);
+        ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+        ahb_check(REG_IRQ_STATUS, 32'h0);
+      end
+    end
+
+    // TAP_SELECT right behind the CTRL write that starts the sweep
+    ahb_write(REG_CTRL, 32'h0);
+    ahb_poll(REG_STATUS, 32'h0, 32'h1 << STATUS_SWEEP_BUSY);
+    ahb_set(0, 1'b1, REG_CTRL, 32'h1);
+    ahb_set(1, 1'b1, REG_TAP_SELECT, 32'h0000_0F00);
+    ahb_set(2, 1'b0, REG_IRQ_STATUS, '0);
+    ahb_run(3);
+    if (transfer_result[0] != RESULT_OKAY || transfer_result[1] != RESULT_ERROR || transfer_rdata[2] !== IRQ_REFUSED)
+      fail($sformatf("TAP_SELECT behind the sweep start: %s %s, IRQ_STATUS %h", result_name(transfer_result[0]),
+                     result_name(transfer_result[1]), transfer_rdata[2]));
+    ahb_write(REG_CTRL, 32'h0);
+    ahb_poll(REG_STATUS, 32'h0, 32'h1 << STATUS_SWEEP_BUSY);
+    ahb_check(REG_STATUS, 32'h0, 32'hFF00);
+    refused_clear();
+
+    // a busy stream refuses a second set
+    command_write(REG_TAP_SELECT, 32'h0000_082F, 1'b0, 1'b0, "TAP_SELECT of set 47 to stream 3");
+    ahb_check(REG_STATUS, 32'h0000_0800, 32'h0F00);
+    refused_command(REG_TAP_SELECT, 32'h0000_0801, "TAP_SELECT to busy stream 3");
+    refused_clear();
+    refused_command(REG_TAP_SELECT, 32'h0000_0901, "TAP_SELECT to streams 0 and 3, stream 3 busy");
+    ahb_check(REG_STATUS, 32'h0000_0800, 32'h0F00);
+
+    // accepted commands keep the flag set
+    command_write(REG_TAP_SELECT, 32'h0000_0102, 1'b0, 1'b1, "TAP_SELECT of set 2 to stream 0, CMD_REFUSED set");
+    ahb_check(REG_STATUS, 32'h0000_0900, 32'h0F00);
+    command_write(REG_REFILL, 32'd8, 1'b0, 1'b1, "REFILL with streams 0 and 3 busy, CMD_REFUSED set");
+    ahb_poll(REG_STATUS, 32'h0, 32'h1 << STATUS_REFILL_BUSY, 2000);
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED | 32'h1);
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+
+    // streams 0 and 3 keep their banks, so REFILL is refused until they
+    // take the role
+    ahb_read(REG_STATUS, data);
+    if (data[7:4] !== (data[16] ? 4'b0110 : 4'b1001))
+      fail($sformatf("STATUS %h after a refill with streams 0 and 3 busy", data));
+    refused_command(REG_REFILL, 32'd16, "REFILL with streams 0 and 3 off the role");
+    ahb_check(REG_REFILL, 32'd8);
+    ahb_check(REG_STATUS, 32'h0, 32'h1 << STATUS_REFILL_BUSY);
+    command_write(REG_TAP_SELECT, 32'h0000_0203, 1'b0, 1'b1, "TAP_SELECT to idle stream 1, roles differ");
+    ahb_check(REG_STATUS, 32'h0000_0B00, 32'h0F00);
+    refused_clear();
+
+    // every enable bit written, as release 1.3 software did, so irq stays
+    // high until bit 2 is cleared
+    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    ahb_check(REG_IRQ_ENABLE, IRQ_ALL);
+    irq_within(1'b0, IRQ_EDGES, "IRQ_STATUS clear, every enable bit set");
+    ahb_write_error(REG_REFILL, 32'd81);
+    irq_within(1'b1, IRQ_EDGES, "refused REFILL, every enable bit set");
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED);
+    ahb_write(REG_IRQ_STATUS, 32'h3);
+    hold_irq(1'b1, IRQ_HOLD);
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED);
+    ahb_write(REG_IRQ_STATUS, IRQ_REFUSED);
+    irq_within(1'b0, IRQ_EDGES, "CMD_REFUSED cleared, every enable bit set");
+
+    // the enable gates irq
+    ahb_write(REG_IRQ_ENABLE, 32'h3);
+    refused_command(REG_TAP_SELECT, 32'h0000_0801, "TAP_SELECT to busy stream 3, IRQ_ENABLE [2] clear");
+    hold_irq(1'b0, IRQ_HOLD);
+    ahb_write(REG_IRQ_ENABLE, IRQ_REFUSED);
+    irq_within(1'b1, IRQ_EDGES, "IRQ_ENABLE [2] set");
+    ahb_write(REG_IRQ_ENABLE, 32'h3);
+    irq_within(1'b0, IRQ_EDGES, "IRQ_ENABLE [2] cleared");
+    ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
+    irq_within(1'b1, IRQ_EDGES, "every enable bit set again");
+
+    // a fabric reset alone keeps the flag and its enable
+    fabric_reset_assert();
+    fabric_reset_hold(6);
+    fabric_reset_release();
+    ahb_access(1'b0, REG_IRQ_STATUS, '0, data, result, 1'b1);
+    if (result != RESULT_OKAY || data !== IRQ_REFUSED)
+      fail($sformatf("read of IRQ_STATUS in the first cycle after the fabric reset: %s %h, expected OKAY %h",
+                     result_name(result), data, IRQ_REFUSED));
+    ahb_check(REG_IRQ_ENABLE, IRQ_ALL);
+    irq_within(1'b1, IRQ_EDGES, "after the fabric reset");
+
+    // a sample reset alone clears both, and the sample side takes no
+    // command while it lasts
+    sample_reset_set(1'b1);
+    irq_within(1'b0, IRQ_RESET_EDGES, "sample reset asserted");
+    ahb_write_error(REG_REFILL, 32'd81);
+    ahb_write_error(REG_TAP_SELECT, 32'h0000_0F30);
+    ahb_read_error(REG_IRQ_STATUS);
+    sample_cycles(8);
+    if (irq !== 1'b0)
+      fail("irq high during the sample reset");
+    sample_reset_set(1'b0);
+    @(negedge clk_fabric);
+    ahb_access(1'b0, REG_IRQ_STATUS, '0, data, result, 1'b1);
+    if (result == RESULT_DROPPED || (result == RESULT_OKAY && data !== 32'h0))
+      fail($sformatf("read of IRQ_STATUS in the first fabric cycle after the sample reset: %s %h",
+                     result_name(result), data));
+    note($sformatf("read of IRQ_STATUS in the first fabric cycle after the sample reset: %s", result_name(result)));
+    wait_bridge_idle();
+    ahb_check(REG_IRQ_STATUS, 32'h0);
+    ahb_check(REG_IRQ_ENABLE, 32'h0);
+    hold_irq(1'b0, 8);
+  endtask
+
+  // A refused REFILL cut by a one-cycle fabric reset pulse at each fabric
+  // cycle from its data phase, and a read of IRQ_STATUS presented in the
+  // first cycle after the release. A write that the sample side took sets
+  // the flag though its response is lost, so the read must find the flag
+  // final, and set wherever the ERROR response was given.
+  task automatic refused_fabric_reset();
+    logic [31:0] data;
+    logic [31:0] unused;
+    int          write_result;
+    int          read_result;
+    int          taken;
+
+    ahb_write(REG_IRQ_ENABLE, IRQ_REFUSED);
+    idle_check = 1'b0;
+    taken      = 0;
+    for (int offset = 0; offset < RESTART_OFFSETS; offset++) begin
+      wait_bridge_idle();
+      write_result = RESULT_DROPPED;
+      read_result  = RESULT_DROPPED;
+      fork
+        ahb_access(1'b1, REG_REFILL, 32'd81, unused, write_result);
+        begin
+          @(ahb_address_event);
+          fabric_cycles(1 + offset);
+          #(SETTLE);
+          fabric_reset_assert();
+          fabric_reset_release();
+          fabric_cycles(RELEASE_EDGES);
+          ahb_access(1'b0, REG_IRQ_STATUS, '0, data, read_result, 1'b1);
+        end
+      join
+      if (write_result == RESULT_OKAY)
+        fail($sformatf("fabric reset %0d cycles into a REFILL of 81: OKAY", offset));
+      if (read_result != RESULT_OKAY || (data & ~IRQ_REFUSED) !== 32'h0 ||
+          (write_result == RESULT_ERROR && data !== IRQ_REFUSED))
+        fail($sformatf("fabric reset %0d cycles into a REFILL of 81 (%s): the next read gave %s %h", offset,
+                       result_name(write_result), result_name(read_result), data));
+      if (data[2] === 1'b1)
+        taken++;
+      wait_bridge_idle();
+      ahb_check(REG_IRQ_STATUS, data & IRQ_REFUSED);
+      ahb_check(REG_IRQ_ENABLE, IRQ_REFUSED);
+      irq_within(data[2], IRQ_EDGES, $sformatf("fabric reset %0d cycles into a REFILL of 81", offset));
+      if (data[2] === 1'b1)
+        refused_clear();
+    end
+    idle_check = 1'b1;
+    ahb_write(REG_IRQ_ENABLE, 32'h0);
+    note($sformatf("fabric reset across a refused REFILL, read after it: %0d offsets, refused %0d, not taken %0d",
+                   RESTART_OFFSETS, taken, RESTART_OFFSETS - taken));
+  endtask
+
+  // A REFILL met by a sample reset at every offset from its address phase:
+  // FIRST 81, which the loader refuses, with a reset of eight cycles, and
+  // FIRST 0, which it takes, with resets of eight cycles and of one. The
+  // reset clears the flag and its enable, and a write that meets it must
+  // not set the flag afterwards. A REFILL of 81 that misses a short pulse
+  // would be refused and set the flag, so it is not tried with one.
+  task automatic refused_sample_reset();
+    logic [31:0] unused;
+    logic [31:0] first;
+    int          result;
+    int          pulse;
+    int          span;
+    real         start;
+
+    start = $realtime;
+    refused_command(REG_REFILL, 32'd81, "REFILL with FIRST 81");
+    span = int'(($realtime - start) / sample_period) + 6;
+    refused_clear();
+    for (int offset = 0; offset <= span; offset++) begin
+      for (int trial = 0; trial < 3; trial++) begin
+        first = (trial == 0) ? 32'd81 : 32'd0;
+        pulse = (trial == 2) ? 1 : 8;
+        wait_bridge_idle();
+        ahb_poll(REG_STATUS, 32'h0, 32'h1 << STATUS_REFILL_BUSY, 2000);
+        ahb_write(REG_IRQ_ENABLE, IRQ_REFUSED);
+        result = RESULT_DROPPED;
+        fork
+          ahb_access(1'b1, REG_REFILL, first, unused, result);
+          begin
+            @(ahb_address_event);
+            sample_cycles(offset);
+            sample_reset_set(1'b1);
+            sample_cycles(pulse);
+            sample_reset_set(1'b0);
+          end
+        join
+        if (result == RESULT_DROPPED || (first != 0 && result != RESULT_ERROR))
+          fail($sformatf("sample reset of %0d cycles at offset %0d: REFILL of %0d got %s", pulse, offset, first,
+                         result_name(result)));
+
+        // a short pulse reaches BRIDGE only after it has ended
+        fabric_cycles(RELEASE_EDGES + 2);
+        wait_bridge_idle();
+        ahb_check(REG_IRQ_STATUS, 32'h0, IRQ_REFUSED);
+        ahb_check(REG_IRQ_ENABLE, 32'h0);
+        if (irq !== 1'b0)
+          fail($sformatf("sample reset of %0d cycles at offset %0d: irq high after a REFILL of %0d", pulse, offset,
+                         first));
+      end
+    end
+    note($sformatf("sample reset across a REFILL of 81 and of 0: %0d offsets", span + 1));
+  endtask
+
+  // ==========================================================================
   // Procedure: library
   // ==========================================================================
 
@@ -1527,6 +2009,11 @@
     logic [31:0] data;
     int          result;
 
+    // CMD_REFUSED set and enabled ahead of the resets
+    refused_command(REG_REFILL, 32'd81, "REFILL with FIRST 81 in traffic");
+    ahb_write(REG_IRQ_ENABLE, IRQ_REFUSED);
+    irq_within(1'b1, IRQ_EDGES, "refused REFILL in traffic, IRQ_ENABLE [2] set");
+
     // a fabric register in the first cycle after the release
     fabric_reset_assert();
     fabric_reset_hold(6);
@@ -1543,6 +2030,11 @@
     if (result != RESULT_OKAY)
       fail($sformatf("bridged write in the first cycle after the fabric reset: %s", result_name(result)));
     ahb_check(REG_LIB_DATA0 + 10'h4, 32'h0BAD_F00D);
+
+    // the sample domain keeps the flag and its enable
+    ahb_check(REG_IRQ_STATUS, IRQ_REFUSED);
+    ahb_check(REG_IRQ_ENABLE, IRQ_REFUSED);
+    irq_within(1'b1, IRQ_EDGES, "CMD_REFUSED after the fabric resets in traffic");
     if (!traffic_active)
       fail("fabric reset procedure outlasted its traffic");
   endtask
@@ -1753,6 +2245,28 @@
     else
       fail("write after the sample reset got no response");
     note($sformatf("bridged write in the first fabric cycle after the sample reset: %s", result_name(result)));
+    ahb_check(REG_IRQ_STATUS, 32'h0);
+
+    // a second sample reset, with CMD_REFUSED and its enable set
+    refused_command(REG_REFILL, 32'd81, "REFILL with FIRST 81 after the sample reset");
+    ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
+    irq_within(1'b1, IRQ_EDGES, "refused REFILL in traffic, every enable bit set");
+    sample_reset_set(1'b1);
+    irq_within(1'b0, IRQ_RESET_EDGES, "second sample reset asserted");
+    sample_cycles(8);
+    sample_reset_set(1'b0);
+    @(negedge clk_fabric);
+    ahb_access(1'b0, REG_IRQ_STATUS, '0, data, result, 1'b1);
+    if (result == RESULT_DROPPED || (result == RESULT_OKAY && data !== 32'h0))
+      fail($sformatf("read of IRQ_STATUS in the first fabric cycle after the second sample reset: %s %h",
+                     result_name(result), data));
+    wait_bridge_idle();
+    ahb_check(REG_IRQ_STATUS, 32'h0);
+    ahb_check(REG_IRQ_ENABLE, 32'h0);
+    if (irq !== 1'b0)
+      fail("irq high after the second sample reset");
+    if (!traffic_active)
+      fail("second sample reset outlasted its traffic");
     wait (traffic_done);
     note($sformatf("first word taken %0d cycles after the sample reset release", release_first_accept));
     if (release_first_accept < 0)
@@ -2297,10 +2811,14 @@
           triggers++;
         end
         OP_WRITE: begin
-          if (c != 0)
+          if (c != 0 && (10'(a) == REG_REFILL || 10'(a) == REG_TAP_SELECT)) begin
+            refused_command(10'(a), b, "refused command of the plan");
+            refused_clear();
+          end else if (c != 0) begin
             ahb_write_error(10'(a), b);
-          else
+          end else begin
             ahb_write(10'(a), b);
+          end
         end
         OP_WRITE_BEFORE: begin
           ahb_write(10'(a), b);
@@ -2333,11 +2851,18 @@
             CALL_LIBRARY_FABRIC_RESET: library_reset_sweep(1'b1, 9'h15A);
             CALL_LIBRARY_SAMPLE_RESET: library_reset_sweep(1'b0, 9'h0A5);
             CALL_LIBRARY_WALK:         procedure_library_walk();
-            CALL_AHB:                  procedure_ahb();
+            CALL_AHB: begin
+              procedure_ahb();
+              procedure_refused();
+            end
             CALL_TEST_MODE:            procedure_test_mode();
             CALL_CAPTURE_FREEZE:       procedure_capture_freeze(b[0]);
             CALL_FABRIC_RESET_RESTART: procedure_fabric_reset_restart();
-            CALL_FABRIC_RESET_EDGES:   procedure_fabric_reset_edges();
+            CALL_FABRIC_RESET_EDGES: begin
+              procedure_fabric_reset_edges();
+              refused_fabric_reset();
+              refused_sample_reset();
+            end
             CALL_FABRIC_RESET_SWEEP:   procedure_fabric_reset_sweep(b);
             CALL_SAMPLE_RESET_SWEEP:   procedure_sample_reset_sweep(b);
             default:                   fail($sformatf("plan calls unknown procedure %0d", a));
