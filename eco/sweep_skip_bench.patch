diff -ruN a/tb/rishi_cdeq_tb.sv b/tb/rishi_cdeq_tb.sv
--- a/tb/rishi_cdeq_tb.sv
+++ b/tb/rishi_cdeq_tb.sv
@@ -63,6 +63,8 @@
   localparam int  CALL_CAPTURE_FREEZE       = 10;
   localparam int  CALL_FABRIC_RESET_RESTART = 11;
   localparam int  CALL_FABRIC_RESET_EDGES   = 12;
+  localparam int  CALL_FABRIC_RESET_SWEEP   = 13;
+  localparam int  CALL_SAMPLE_RESET_SWEEP   = 14;
 
   // ------------------------------------------------------------ row flags
   localparam int  FLAG_VALID      = 0;
@@ -1078,6 +1080,16 @@
     fail($sformatf("irq never went %b", level));
   endtask
 
+  task automatic hold_irq(input logic level, input int cycles);
+    for (int cycle = 0; cycle < cycles; cycle++) begin
+      @(negedge clk_fabric);
+      if (irq !== level) begin
+        fail($sformatf("irq %b after %0d fabric cycles, expected it to stay %b", irq, cycle, level));
+        return;
+      end
+    end
+  endtask
+
   task automatic print_figures();
     real samples_per_cycle;
     if (measure_first_out < 0 || measure_first_in < 0) begin
@@ -1150,8 +1162,9 @@
     ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
     ahb_check(REG_IRQ_ENABLE, 32'h3);
     ahb_write(REG_IRQ_ENABLE, 32'h0);
+    // bits [27:24] hold SKIP from release 1.1
     ahb_write(REG_SWEEP_CFG, 32'hFFFF_FFFF);
-    ahb_check(REG_SWEEP_CFG, 32'h00FF_3F3F);
+    ahb_check(REG_SWEEP_CFG, 32'h0FFF_3F3F);
     ahb_write(REG_SWEEP_CFG, 32'h0012_0A05);
     ahb_check(REG_SWEEP_CFG, 32'h0012_0A05);
     ahb_write(REG_LIB_ADDR, 32'hFFFF_FFFF);
@@ -1254,16 +1267,17 @@
     wait_refill(REFILL_CLEAR);
     ahb_check(REG_STATUS, 32'h0000_0004);
 
-    // a running sweep refuses TAP_SELECT and takes a refill that then waits
-    // for the busy combiners
+    // A running sweep refuses TAP_SELECT and takes a refill. From release
+    // 1.1 the refill ends once every partition with tap_busy low reports the
+    // new role, so here, with every combiner busy, it ends at once.
     ahb_write(REG_SWEEP_CFG, 32'h0000_0100);
     ahb_write(REG_CTRL, 32'h1);
     ahb_poll(REG_STATUS, 32'hF000 | 32'h1 << STATUS_SWEEP_BUSY, 32'hF000 | 32'h1 << STATUS_SWEEP_BUSY);
     ahb_write_error(REG_TAP_SELECT, 32'h0000_0102);
     ahb_check(REG_SWEEP_STATUS, 32'h0, 32'h3F);
     ahb_write(REG_REFILL, 32'd7);
-    ahb_poll(REG_STATUS, 32'h0001_0001, 32'h0001_00F1);
-    steady_check(REG_STATUS, 32'h0001_FF01, 32'h0001_FFF1, 8);
+    ahb_poll(REG_STATUS, 32'h0001_0000, 32'h0001_00F1);
+    steady_check(REG_STATUS, 32'h0001_FF00, 32'h0001_FFF1, 8);
 
     // a fabric reset alone keeps every sample-domain register
     fabric_reset_assert();
@@ -1275,7 +1289,7 @@
     ahb_check(REG_IRQ_ENABLE, 32'h1);
     ahb_check(REG_REFILL, 32'd7);
     ahb_check(REG_LIB_ADDR, 32'h0AA);
-    ahb_check(REG_STATUS, 32'h0001_FF01, 32'h0001_FFF1);
+    ahb_check(REG_STATUS, 32'h0001_FF00, 32'h0001_FFF1);
     foreach (values[index])
       ahb_check(REG_LIB_DATA0 + 10'(4 * index), values[index]);
 
@@ -1797,6 +1811,109 @@
   endtask
 
   // ==========================================================================
+  // Procedure: resets in mid-sweep
+  // ==========================================================================
+
+  // Two fabric resets while the sweep dwells, each followed in its first
+  // cycle by an access to SWEEP_CFG, which the sample domain keeps.
+  task automatic procedure_fabric_reset_sweep(input logic [31:0] value);
+    logic [31:0] data;
+    int          result;
+
+    fabric_reset_assert();
+    fabric_reset_hold(6);
+    fabric_reset_release();
+    ahb_access(1'b0, REG_SWEEP_CFG, '0, data, result, 1'b1);
+    if (result != RESULT_OKAY || data !== value)
+      fail($sformatf("read of SWEEP_CFG in the first cycle after the fabric reset: %s %h, expected OKAY %h",
+                     result_name(result), data, value));
+
+    fabric_reset_assert();
+    fabric_reset_hold(6);
+    fabric_reset_release();
+    ahb_access(1'b1, REG_SWEEP_CFG, value, data, result, 1'b1);
+    if (result != RESULT_OKAY)
+      fail($sformatf("write of SWEEP_CFG in the first cycle after the fabric reset: %s", result_name(result)));
+    ahb_check(REG_SWEEP_CFG, value);
+    if (!traffic_active)
+      fail("fabric reset procedure outlasted its traffic");
+  endtask
+
+  // A sample reset while the sweep dwells and a write of SWEEP_CFG in the
+  // first fabric cycle after the release. The fabric side sees the release
+  // through a synchronizer, so that write may still get ERROR. Reset pulses
+  // follow, each with one access at a growing number of fabric cycles after
+  // the release, so that the first access that is served is seen to find
+  // the reset value or to set SKIP.
+  task automatic procedure_sample_reset_sweep(input logic [31:0] value);
+    logic [31:0] data;
+    int          result;
+    int          first_read;
+    int          first_write;
+    bit          seen;
+
+    sample_reset_set(1'b1);
+    seen = 1'b0;
+    for (int attempt = 0; attempt < 20 && !seen; attempt++) begin
+      ahb_read(REG_BRIDGE, data);
+      seen = data[0];
+    end
+    if (!seen)
+      fail("BRIDGE never showed SAMPLE_RESET");
+    ahb_read_error(REG_SWEEP_CFG);
+
+    sample_reset_set(1'b0);
+    @(negedge clk_fabric);
+    ahb_access(1'b1, REG_SWEEP_CFG, value, data, result, 1'b1);
+    wait_bridge_idle();
+    if (result == RESULT_OKAY)
+      ahb_check(REG_SWEEP_CFG, value);
+    else if (result == RESULT_ERROR)
+      ahb_check(REG_SWEEP_CFG, SWEEP_CFG_RESET);
+    else
+      fail("write of SWEEP_CFG after the sample reset got no response");
+    note($sformatf("write of SWEEP_CFG in the first fabric cycle after the sample reset: %s", result_name(result)));
+    if (!traffic_active)
+      fail("sample reset procedure outlasted its traffic");
+
+    // accesses at each offset from the release
+    first_read  = -1;
+    first_write = -1;
+    for (int offset = 0; offset < RESTART_OFFSETS; offset++) begin
+      for (int write = 0; write < 2; write++) begin
+        ahb_write(REG_SWEEP_CFG, write ? SWEEP_CFG_RESET : value);
+        sample_reset_set(1'b1);
+        sample_cycles(8);
+        sample_reset_set(1'b0);
+        @(negedge clk_fabric);
+        if (offset > 0)
+          fabric_cycles(offset);
+        ahb_access(1'(write), REG_SWEEP_CFG, value, data, result, 1'b1);
+        wait_bridge_idle();
+        if (result == RESULT_DROPPED) begin
+          fail($sformatf("access to SWEEP_CFG %0d cycles after the sample reset got no response", offset));
+        end else if (write == 0) begin
+          if (result == RESULT_OKAY && data !== SWEEP_CFG_RESET)
+            fail($sformatf("read of SWEEP_CFG %0d cycles after the sample reset: %h, expected %h", offset, data,
+                           SWEEP_CFG_RESET));
+          if (result == RESULT_OKAY && first_read < 0)
+            first_read = offset;
+          ahb_check(REG_SWEEP_CFG, SWEEP_CFG_RESET);
+        end else begin
+          if (result == RESULT_OKAY && first_write < 0)
+            first_write = offset;
+          ahb_check(REG_SWEEP_CFG, result == RESULT_OKAY ? value : SWEEP_CFG_RESET);
+        end
+      end
+    end
+    note($sformatf("SWEEP_CFG after a sample reset: first read served %0d and first write %0d fabric cycles %s",
+                   first_read, first_write, "after the release"));
+    if (first_read < 0 || first_write < 0)
+      fail("no access to SWEEP_CFG served after the sample reset");
+    ahb_write(REG_SWEEP_CFG, SWEEP_CFG_RESET);
+  endtask
+
+  // ==========================================================================
   // Procedure: test mode
   // ==========================================================================
 
@@ -2094,9 +2211,14 @@
     idle_check = 1'b1;
   endtask
 
+  // The sign-off runs start in the repository, whose own vectors are those
+  // of release 1.0, so this bench reads the vectors of its patched copy.
   task automatic load_vectors();
+    string directory;
     string prefix;
-    prefix = {"tests/cases/block/", test_name};
+    directory = "build/rishi_cdeq_eco1/src/tests/cases/block";
+    void'($value$plusargs("cases=%s", directory));
+    prefix = {directory, "/", test_name};
     $readmemh({prefix, "_plan.hex"}, plan_memory);
     if (plan_memory[0][127:120] !== OP_CONFIG) begin
       fail($sformatf("no plan for test %s", test_name));
@@ -2158,7 +2280,7 @@
             ahb_poll(REG_STATUS, (b << 12) | (b << 8), (b << 12) | (b << 8));
         end
         OP_SWEEP: begin
-          ahb_write(REG_SWEEP_CFG, a);
+          ahb_write(REG_SWEEP_CFG, a | (d << 24));
           ahb_write(REG_CTRL, b);
         end
         OP_PENDING:
@@ -2197,8 +2319,11 @@
           steady_check(10'(a), b, c, d);
         OP_REFILL_LOOP:
           refill_loop(a, b);
-        OP_IRQ:
+        OP_IRQ: begin
           wait_irq(b[0]);
+          if (c != 0)
+            hold_irq(b[0], int'(c));
+        end
         OP_CALL: begin
           case (a)
             CALL_FABRIC_RESET_TRAFFIC: procedure_fabric_reset_traffic();
@@ -2213,6 +2338,8 @@
             CALL_CAPTURE_FREEZE:       procedure_capture_freeze(b[0]);
             CALL_FABRIC_RESET_RESTART: procedure_fabric_reset_restart();
             CALL_FABRIC_RESET_EDGES:   procedure_fabric_reset_edges();
+            CALL_FABRIC_RESET_SWEEP:   procedure_fabric_reset_sweep(b);
+            CALL_SAMPLE_RESET_SWEEP:   procedure_sample_reset_sweep(b);
             default:                   fail($sformatf("plan calls unknown procedure %0d", a));
           endcase
         end
diff -ruN a/tests/gen_block_cases.py b/tests/gen_block_cases.py
--- a/tests/gen_block_cases.py
+++ b/tests/gen_block_cases.py
@@ -66,6 +66,8 @@
 CALL_CAPTURE_FREEZE       = 10
 CALL_FABRIC_RESET_RESTART = 11
 CALL_FABRIC_RESET_EDGES   = 12
+CALL_FABRIC_RESET_SWEEP   = 13
+CALL_SAMPLE_RESET_SWEEP   = 14
 
 # row flags
 FLAG_VALID   = 0x01
@@ -81,6 +83,7 @@
 REG_STATUS       = 0x104
 REG_IRQ_STATUS   = 0x108
 REG_IRQ_ENABLE   = 0x10C
+REG_REFILL       = 0x110
 REG_SWEEP_CFG    = 0x114
 REG_TAP_SELECT   = 0x118
 REG_SWEEP_STATUS = 0x11C
@@ -96,6 +99,7 @@
 STREAMS     = 4
 BANK_SETS   = 48
 ALL_STREAMS = 0xF
+SET_MAX     = 47
 
 # The sweep loads its next candidate after the counted start of frame; frames
 # in sweep traffic are at least this long so that the load is pending before
@@ -105,6 +109,11 @@
 # idle words between traffic segments, more than the history of any word
 IDLE_WORDS = 3
 
+# The dwell starts a few cycles after the last waited stream swaps, so a
+# start of frame of the counted stream this close after that swap could fall
+# either side of the start; sweep traffic keeps clear of it.
+DWELL_MARGIN = 6
+
 # testmode traffic row at which the roots are stopped for capture
 CAPTURE_TRIGGER = 30
 
@@ -131,8 +140,16 @@
     return 2 * (setting - first) + (stream & 1)
 
 
-def sweep_config(first, last, dwell):
-    return first | (last << 8) | (dwell << 16)
+def sweep_config(first, last, dwell, skip=0):
+    return first | (last << 8) | (dwell << 16) | (skip << 24)
+
+
+def lowest_stream(mask):
+    return (mask & -mask).bit_length() - 1
+
+
+def stream_mask(streams):
+    return sum(1 << stream for stream in streams)
 
 
 # ============================================================================
@@ -227,11 +244,14 @@
 
     def sample_reset(self):
         self.datapath.reset()
-        self.role        = 0
-        self.banks_valid = False
-        self.pending     = [None] * STREAMS
-        self.sweep_state = None
-        self.last_load   = None
+        self.role         = 0
+        self.active       = [0] * STREAMS
+        self.banks_valid  = False
+        self.pending      = [None] * STREAMS
+        self.load_row     = [None] * STREAMS
+        self.sweep_state  = None
+        self.sweep_cfg    = (0, SET_MAX, 0, 0)
+        self.sweep_status = 0
 
     def op(self, code, a=0, b=0, c=0, d=0):
         self.flush_library()
@@ -278,6 +298,8 @@
     # ------------------------------------------------------------ loader
 
     def refill_banks(self, first):
+        if self.roles_differ():
+            raise RuntimeError(f"{self.name}: a refill with a partition off the role is refused")
         bank = 1 - self.role
         for stream in range(STREAMS):
             for tap_set in range(BANK_SETS):
@@ -285,10 +307,24 @@
                 self.banks[stream][bank][tap_set] = taps
         self.role = bank
         self.banks_valid = True
-        if self.sweep_state is not None:
-            if self.sweep_state["phase"] not in ("wait", "dwell"):
+
+        # a partition with a pending set keeps its bank until its own swap
+        for stream in range(STREAMS):
+            if self.pending[stream] is None:
+                self.active[stream] = bank
+        state = self.sweep_state
+        if state is not None and state["phase"] not in ("done", "stopped"):
+            if state["phase"] not in ("wait", "dwell"):
                 raise RuntimeError("refill must meet the sweep while it waits or dwells")
-            self.sweep_load(self.sweep_state["first"], in_traffic=False)
+            self.sweep_try_load(state["first"], None)
+
+    def roles_differ(self):
+        return any(active != self.role for active in self.active)
+
+    def refill_refused(self, first):
+        if not self.roles_differ():
+            raise RuntimeError(f"{self.name}: refill expected to be refused is accepted")
+        self.write(REG_REFILL, first, error=True)
 
     def refill(self, first, completion=REFILL_CLEAR):
         self.op(OP_REFILL, first, completion)
@@ -303,6 +339,30 @@
     def select(self, tap_set, mask, wait=True):
         self.op(OP_SELECT, tap_set, mask, 1 if wait else 0)
         self.mark_pending(tap_set, mask)
+        for stream in range(STREAMS):
+            if mask >> stream & 1:
+                self.load_row[stream] = None
+
+    def busy_mask(self):
+        return stream_mask(stream for stream in range(STREAMS) if self.pending[stream] is not None)
+
+    def status_expected(self):
+        value = self.role << 16
+        mask = 0x1FFFF
+        if self.banks_valid:
+            value |= STATUS_BANKS_VALID
+        value |= field_status_active(stream_mask(s for s in range(STREAMS) if self.active[s]))
+        value |= field_status_busy(self.busy_mask()) | field_status_pending(self.busy_mask())
+        phase = self.sweep_state["phase"] if self.sweep_state is not None else None
+        if phase in ("swap", "dwell"):
+            value |= STATUS_SWEEP_BUSY
+        elif phase in ("wait", "hold"):
+            mask &= ~STATUS_SWEEP_BUSY
+        return value, mask
+
+    def check_status(self):
+        value, mask = self.status_expected()
+        self.read(REG_STATUS, value, mask)
 
     def mark_pending(self, tap_set, mask):
         for stream in range(STREAMS):
@@ -313,71 +373,126 @@
 
     # ------------------------------------------------------------ sweep
 
-    def sweep(self, first, last, dwell, loop=False):
-        self.sweep_state = {"first": first, "last": last, "dwell": dwell, "loop": loop,
-                            "phase": "wait", "count": 0, "candidate": first, "done": False}
-        self.op(OP_SWEEP, sweep_config(first, last, dwell), 1 | (2 if loop else 0))
+    def sweep(self, first, last, dwell, loop=False, skip=0):
+        self.sweep_cfg = (first, last, dwell, skip)
+        self.op(OP_SWEEP, sweep_config(first, last, dwell), 1 | (2 if loop else 0), 0, skip)
+        self.sweep_state = None
+        if skip == ALL_STREAMS:
+            return
+        self.sweep_state = {"first": first, "last": last, "dwell": dwell, "loop": loop, "skip": skip,
+                            "included": 0, "phase": "wait", "count": 0, "candidate": first,
+                            "next": first, "dwell_row": None, "done": False}
         if self.banks_valid:
-            self.sweep_load(first, in_traffic=False)
+            self.sweep_try_load(first, None)
+
+    def sweep_skip(self, skip):
+        # SWEEP_CFG written with new SKIP and the other fields unchanged,
+        # while the traffic is idle
+        first, last, dwell, _ = self.sweep_cfg
+        self.sweep_cfg = (first, last, dwell, skip)
+        self.write(REG_SWEEP_CFG, sweep_config(first, last, dwell, skip))
+        state = self.sweep_state
+        if state is None or state["phase"] in ("done", "stopped"):
+            return
+        state["skip"] = skip
+        state["included"] &= ~skip
+        if skip == ALL_STREAMS:
+            state["phase"] = "stopped"
+            return
+        if state["phase"] == "swap":
+            self.sweep_swapped(None)
+        elif state["phase"] == "dwell":
+            if not state["included"]:
+                self.sweep_next(None)
+        elif state["phase"] == "hold":
+            self.sweep_try_load(state["next"], None)
+
+    def sweep_try_load(self, candidate, row):
+        state = self.sweep_state
+        state["next"] = candidate
+        if self.busy_mask() & ~state["skip"] & ALL_STREAMS:
+            state["phase"] = "hold"
+            return
+        self.sweep_load(candidate, row)
 
-    def sweep_load(self, candidate, in_traffic=True):
+    def sweep_load(self, candidate, row):
         state = self.sweep_state
         state["candidate"] = candidate
-        self.pending = [None] * STREAMS
-        self.last_load = len(self.rows) if in_traffic else None
+        state["included"] = ~state["skip"] & ALL_STREAMS
+        state["phase"] = "swap"
+        self.sweep_status = candidate
+
         # a partition ignores a set above 47 and stays idle, so the sweep
         # goes straight to its dwell
-        if candidate >= BANK_SETS:
-            state["phase"] = "dwell"
-            state["count"] = 0
+        if candidate < BANK_SETS:
+            self.mark_pending(candidate, state["included"])
+            for stream in range(STREAMS):
+                if state["included"] >> stream & 1:
+                    self.load_row[stream] = row
+        self.sweep_swapped(row)
+
+    def sweep_swapped(self, row):
+        state = self.sweep_state
+        if self.busy_mask() & state["included"]:
             return
-        state["phase"] = "load"
-        self.mark_pending(candidate, ALL_STREAMS)
+        state["phase"] = "dwell"
+        state["count"] = 0
+        state["dwell_row"] = row
+        if not state["included"]:
+            self.sweep_next(row)
+
+    def sweep_next(self, row):
+        state = self.sweep_state
+        if state["candidate"] == state["last"]:
+            if state["loop"]:
+                self.sweep_try_load(state["first"], row)
+            else:
+                state["phase"] = "done"
+                state["done"] = True
+        else:
+            self.sweep_try_load(state["candidate"] + 1, row)
 
-    def sweep_step(self, swapped, row):
+    def sweep_step(self, index, row):
         state = self.sweep_state
         if state is None:
             return
-        if state["phase"] == "load":
-            if any(swapped) and not all(swapped):
-                raise RuntimeError("sweep traffic must start frames on all streams together")
-            if all(swapped):
-                if self.last_load is not None and len(self.rows) - self.last_load < SWEEP_FRAME:
-                    raise RuntimeError("sweep frame too short for a known swap word")
-                state["phase"] = "dwell"
-                state["count"] = 0
+        if state["phase"] == "swap":
+            self.sweep_swapped(index)
+            return
+        if state["phase"] == "hold":
+            if not self.busy_mask() & ~state["skip"] & ALL_STREAMS:
+                self.sweep_load(state["next"], index)
             return
         if state["phase"] != "dwell":
             return
-        valid, sof, _ = row.words[0]
+        valid, sof, _ = row.words[lowest_stream(state["included"])]
         if valid and sof:
+            if state["dwell_row"] is not None and index - state["dwell_row"] < DWELL_MARGIN:
+                raise RuntimeError(f"{self.name}: counted start of frame at row {index} too close to the dwell start")
             state["count"] += 1
             if state["count"] == state["dwell"] + 1:
-                if state["candidate"] == state["last"]:
-                    if state["loop"]:
-                        self.sweep_load(state["first"])
-                    else:
-                        state["phase"] = "done"
-                        state["done"] = True
-                else:
-                    self.sweep_load(state["candidate"] + 1)
+                self.sweep_next(index)
 
     def sweep_stop(self):
         self.sweep_state = None
 
     # ------------------------------------------------------------ traffic
 
-    def push_row(self, row):
+    def push_row(self, index, row):
         outputs = []
-        swapped = []
         for stream, (valid, sof, data) in enumerate(row.words):
             new_taps = None
             if valid and sof and self.pending[stream] is not None:
+                load_row = self.load_row[stream]
+                if load_row is not None and index - load_row < SWEEP_FRAME:
+                    raise RuntimeError(f"{self.name}: stream {stream} row {index}: sweep frame too short for a "
+                                       "known swap word")
                 new_taps = self.pending[stream]
                 self.pending[stream] = None
-            swapped.append(new_taps is not None)
+                self.load_row[stream] = None
+                self.active[stream] = self.role
             outputs.append(self.datapath.push(stream, valid, sof and valid, data, new_taps))
-        return outputs, swapped
+        return outputs
 
     def window_row(self, row, tap_set):
         # The swap falls on an unknown word of a run of equal start-of-frame
@@ -435,10 +550,10 @@
                 entries = self.window_row(row, window_set)
                 self.rows.append((row, entries))
                 continue
-            outputs, swapped = self.push_row(row)
+            outputs = self.push_row(len(self.rows), row)
             entries = [(valid, sof and valid, outputs[stream], False)
                        for stream, (valid, sof, _) in enumerate(row.words)]
-            self.sweep_step(swapped, row)
+            self.sweep_step(len(self.rows), row)
             self.rows.append((row, entries))
         self.op(OP_TRAFFIC, first, len(rows), 1 if wait else 0)
 
@@ -660,7 +775,9 @@
     scenario.refill_banks(8)
     new_role = scenario.role
     lagging = field_status_active(0xF if new_role else 0x0) ^ field_status_active(0x4)
-    scenario.poll(REG_STATUS, STATUS_REFILL_BUSY | (new_role << 16) | lagging,
+    # From release 1.1 the refill ends once every partition with tap_busy
+    # low reports the new role, so REFILL_BUSY falls while stream 2 lags.
+    scenario.poll(REG_STATUS, (new_role << 16) | lagging,
                   STATUS_REFILL_BUSY | STATUS_ROLE | field_status_active(0xF))
 
     scenario.write(REG_LIB_ADDR, library_address(8 + 0, 1))
@@ -680,7 +797,7 @@
     scenario.write(REG_LIB_CMD, 2)
     for index in range(4):
         scenario.read(REG_LIB_DATA + 4 * index, (early_word >> (32 * index)) & 0xFFFFFFFF)
-    scenario.steady(REG_STATUS, STATUS_REFILL_BUSY | field_status_pending(0x4),
+    scenario.steady(REG_STATUS, field_status_pending(0x4),
                     STATUS_REFILL_BUSY | field_status_pending(0xF), 20)
     rows = [aligned_row(rng, 0) for _ in range(2)] + frame_rows(rng, [3, 5, 2])
     scenario.traffic(rows, note="stream 2 swaps, its bank role follows")
@@ -957,6 +1074,381 @@
     return scenario
 
 
+# ============================================================================
+# Sweep skip mask (release 1.1)
+# ============================================================================
+
+def pattern_rows(rng, count, streams):
+    # Per stream: None for an idle stream, 0 for valid words without start of
+    # frame, (length, first) for frames from row first on, and
+    # (length, first, "resume") for a stream that is idle before row first.
+    rows = []
+    for index in range(count):
+        words = []
+        for frames in streams:
+            if frames == 0:
+                words.append((1, 0, random_word(rng)))
+            elif frames is None or (len(frames) == 3 and index < frames[1]):
+                words.append((0, 0, 0))
+            else:
+                length, first = frames[:2]
+                sof = 1 if index >= first and (index - first) % length == 0 else 0
+                words.append((1, sof, random_word(rng)))
+        rows.append(Row(words))
+    return rows
+
+
+def require_phase(scenario, phase):
+    state = scenario.sweep_state
+    if state is None or state["phase"] != phase:
+        found = None if state is None else state["phase"]
+        raise RuntimeError(f"{scenario.name}: sweep in {found}, expected {phase}")
+
+
+def sweep_finished(scenario):
+    require_phase(scenario, "done")
+    scenario.sweep_stop()
+    scenario.op(OP_IRQ, 0, 1)
+    scenario.read(REG_IRQ_STATUS, 2, 2)
+    scenario.read(REG_CTRL, 0, 1)
+    scenario.check_status()
+    scenario.write(REG_IRQ_STATUS, 3)
+    scenario.op(OP_IRQ, 0, 0)
+
+
+def sweep_stopped(scenario):
+    require_phase(scenario, "stopped")
+    scenario.sweep_stop()
+    scenario.read(REG_CTRL, 0, 1)
+    scenario.check_status()
+    scenario.read(REG_IRQ_STATUS, 0, 3)
+    scenario.op(OP_IRQ, 0, 0, 40)
+    scenario.read(REG_SWEEP_STATUS, scenario.sweep_status, 0x3F)
+
+
+FRAMED = (20, 10)
+
+
+# ------------------------------------------------------------ skip_sweep
+
+def sweep_skip_zero(scenario):
+    rng = scenario.rng
+    scenario.fill_library(range(3, 6))
+
+    # SKIP resets to zero, and software of release 1.0 writes zero there
+    scenario.read(REG_SWEEP_CFG, sweep_config(0, SET_MAX, 0))
+    scenario.write(REG_SWEEP_CFG, 0xFFFFFFFF)
+    scenario.read(REG_SWEEP_CFG, sweep_config(0x3F, 0x3F, 0xFF, ALL_STREAMS))
+    scenario.write(REG_SWEEP_CFG, 0x00FF3F3F)
+    scenario.read(REG_SWEEP_CFG, 0x00FF3F3F)
+
+    scenario.write(REG_IRQ_ENABLE, 2)
+    scenario.refill(0)
+    scenario.sweep(3, 5, 1)
+    scenario.read(REG_SWEEP_CFG, sweep_config(3, 5, 1))
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    scenario.read(REG_SWEEP_STATUS, 3, 0x3F)
+    scenario.check_status()
+    scenario.traffic(sweep_rows(rng, 3 * 3 + 1), note="sweep 3 to 5 with SKIP zero, dwell on stream 0")
+    sweep_finished(scenario)
+    scenario.read(REG_SWEEP_STATUS, 5, 0x3F)
+    scenario.read(REG_SWEEP_CFG, sweep_config(3, 5, 1))
+
+
+def sweep_idle_streams(scenario):
+    rng = scenario.rng
+    scenario.fill_library(range(3, 10))
+    scenario.write(REG_IRQ_ENABLE, 2)
+    scenario.refill(0)
+
+    # stream 3 carries no traffic
+    scenario.sweep(3, 6, 1, skip=0x8)
+    scenario.op(OP_PENDING, 0, 0x7)
+    scenario.check_status()
+    rows = pattern_rows(rng, 250, [FRAMED, FRAMED, FRAMED, None])
+    scenario.traffic(rows, note="stream 3 idle and skipped")
+    sweep_finished(scenario)
+
+    # Stream 0 carries no traffic. Streams 2 and 3 start frames twice as
+    # often as stream 1, so a dwell counted on them would end early.
+    scenario.sweep(7, 9, 1, skip=0x1)
+    scenario.op(OP_PENDING, 0, 0xE)
+    scenario.read(REG_SWEEP_STATUS, 7, 0x3F)
+    rows = pattern_rows(rng, 340, [None, (40, 10), FRAMED, FRAMED])
+    scenario.traffic(rows, note="stream 0 idle and skipped, dwell on stream 1")
+    sweep_finished(scenario)
+    scenario.read(REG_SWEEP_STATUS, 9, 0x3F)
+
+    # stream 0 still filters with set 6, the last that it took
+    scenario.traffic(pattern_rows(rng, 40, [FRAMED] * 4), note="skipped stream keeps its set")
+    scenario.check_status()
+
+
+# ------------------------------------------------------------ skip_writes
+
+def build_skip_writes(eq_taps):
+    scenario = Scenario("skip_writes", 1303, eq_taps)
+    rng = scenario.rng
+    scenario.fill_library([1, 4, 5, 6, 7, 8, 10, 11, 21, 33, 34, 35, 36, 37, 38, 40, 41, 42])
+    scenario.refill(0)
+    scenario.select(1, ALL_STREAMS)
+    scenario.traffic(pattern_rows(rng, 30, [FRAMED] * 4), note="set 1 on every stream")
+    scenario.write(REG_IRQ_ENABLE, 3)
+
+    # a SKIP bit set in the swap wait removes its stream from the wait
+    scenario.sweep(4, 6, 1)
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    rows = pattern_rows(rng, 70, [FRAMED, FRAMED, 0, FRAMED])
+    scenario.traffic(rows, note="stream 2 without start of frame holds the swap wait")
+    require_phase(scenario, "swap")
+    scenario.read(REG_SWEEP_STATUS, 4, 0x3F)
+    scenario.check_status()
+    scenario.sweep_skip(0x4)
+    require_phase(scenario, "dwell")
+    scenario.check_status()
+    rows = pattern_rows(rng, 200, [FRAMED, FRAMED, 0, FRAMED])
+    scenario.traffic(rows, note="SKIP bit 2 set in the swap wait")
+    sweep_finished(scenario)
+    scenario.read(REG_SWEEP_STATUS, 6, 0x3F)
+    scenario.traffic(pattern_rows(rng, 30, [FRAMED] * 4), note="stream 2 takes its pending set")
+    scenario.check_status()
+
+    # the counted stream leaves in mid-dwell, and stream 1 counts on
+    scenario.sweep(7, 8, 3)
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    scenario.traffic(pattern_rows(rng, 60, [FRAMED] * 4), note="two words of a dwell of four on stream 0")
+    require_phase(scenario, "dwell")
+    if scenario.sweep_state["count"] != 2:
+        raise RuntimeError("dwell count before the SKIP write")
+    scenario.read(REG_SWEEP_STATUS, 7, 0x3F)
+    scenario.sweep_skip(0x1)
+    rows = pattern_rows(rng, 210, [FRAMED, (30, 15), (30, 15), (30, 15)])
+    scenario.traffic(rows, note="SKIP bit 0 set in mid-dwell, stream 1 counts on")
+    sweep_finished(scenario)
+    scenario.read(REG_SWEEP_STATUS, 8, 0x3F)
+
+    # every bit set in the dwell: the sweep stops without SWEEP_DONE
+    scenario.sweep(10, 20, 0)
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    scenario.traffic(pattern_rows(rng, 60, [FRAMED] * 4), note="sweep 10 to 20 into the dwell of 11")
+    require_phase(scenario, "dwell")
+    scenario.sweep_skip(ALL_STREAMS)
+    sweep_stopped(scenario)
+    scenario.read(REG_SWEEP_CFG, sweep_config(10, 20, 0, ALL_STREAMS))
+    scenario.traffic(pattern_rows(rng, 50, [FRAMED] * 4), note="stopped sweep loads nothing")
+    scenario.check_status()
+    scenario.read(REG_IRQ_STATUS, 0, 3)
+
+    # every bit set in the swap wait: the issued load still completes
+    scenario.sweep(21, 22, 0)
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    scenario.read(REG_SWEEP_STATUS, 21, 0x3F)
+    require_phase(scenario, "swap")
+    scenario.sweep_skip(ALL_STREAMS)
+    sweep_stopped(scenario)
+    scenario.traffic(pattern_rows(rng, 30, [FRAMED] * 4), note="issued load swaps after the stop")
+    scenario.check_status()
+
+    # SWEEP_ENABLE written while SKIP = 0xF starts nothing
+    scenario.sweep(30, 31, 0, skip=ALL_STREAMS)
+    scenario.read(REG_CTRL, 0, 1)
+    scenario.check_status()
+    scenario.read(REG_SWEEP_STATUS, 21, 0x3F)
+    scenario.op(OP_IRQ, 0, 0, 40)
+    scenario.traffic(pattern_rows(rng, 30, [FRAMED] * 4), note="SWEEP_ENABLE with every stream skipped")
+    scenario.check_status()
+
+    # A cleared bit waits for the next load, and that load waits for the
+    # stream, which still holds a set from TAP_SELECT.
+    scenario.select(33, 0x4)
+    scenario.sweep(34, 35, 2, skip=0x4)
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    scenario.traffic(pattern_rows(rng, 40, [FRAMED, FRAMED, 0, FRAMED]), note="stream 2 skipped and busy")
+    require_phase(scenario, "dwell")
+    scenario.sweep_skip(0x0)
+    scenario.check_status()
+    scenario.traffic(pattern_rows(rng, 60, [FRAMED, FRAMED, 0, FRAMED]), note="SKIP bit 2 cleared in mid-dwell")
+    require_phase(scenario, "hold")
+    scenario.read(REG_SWEEP_STATUS, 34, 0x3F)
+    scenario.check_status()
+    scenario.traffic(pattern_rows(rng, 100, [FRAMED] * 4), note="stream 2 swaps, the next load follows")
+    sweep_finished(scenario)
+    scenario.read(REG_SWEEP_STATUS, 35, 0x3F)
+
+    # A bit cleared in the swap wait leaves its busy stream out of that wait
+    # and out of the dwell, which counts stream 1. The next load waits for
+    # stream 0 until its bit is set again.
+    scenario.select(36, 0x1)
+    scenario.sweep(37, 38, 1, skip=0x1)
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    require_phase(scenario, "swap")
+    scenario.sweep_skip(0x0)
+    require_phase(scenario, "swap")
+    scenario.check_status()
+    rows = pattern_rows(rng, 100, [0, (30, 15), FRAMED, FRAMED])
+    scenario.traffic(rows, note="SKIP bit 0 cleared in the swap wait, dwell on stream 1")
+    require_phase(scenario, "hold")
+    scenario.read(REG_SWEEP_STATUS, 37, 0x3F)
+    scenario.check_status()
+    scenario.sweep_skip(0x1)
+    require_phase(scenario, "swap")
+    scenario.read(REG_SWEEP_STATUS, 38, 0x3F)
+    scenario.check_status()
+    rows = pattern_rows(rng, 100, [0, (30, 15), FRAMED, FRAMED])
+    scenario.traffic(rows, note="SKIP bit 0 set while the load waits for stream 0")
+    sweep_finished(scenario)
+    scenario.traffic(pattern_rows(rng, 30, [FRAMED] * 4), note="stream 0 takes its set from TAP_SELECT")
+    scenario.check_status()
+
+    # SKIP written in the swap wait with every included stream skipped, but
+    # not all four: the wait ends, and the next load goes to stream 3 alone.
+    scenario.sweep(40, 42, 0, skip=0x8)
+    scenario.op(OP_PENDING, 0, 0x7)
+    require_phase(scenario, "swap")
+    scenario.sweep_skip(0x7)
+    require_phase(scenario, "swap")
+    scenario.read(REG_SWEEP_STATUS, 41, 0x3F)
+    scenario.check_status()
+    rows = pattern_rows(rng, 130, [FRAMED, FRAMED, FRAMED, (30, 15)])
+    scenario.traffic(rows, note="stream 3 alone from candidate 41")
+    sweep_finished(scenario)
+    scenario.read(REG_SWEEP_STATUS, 42, 0x3F)
+
+    # A bit set and cleared again in one dwell: stream 0 stays out until the
+    # next load, so stream 1 counts on. Stream 0 starts its frames 10 words
+    # before stream 1, so a dwell counted on it would end 10 words early.
+    scenario.sweep(7, 8, 3)
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    scenario.traffic(pattern_rows(rng, 60, [FRAMED] * 4), note="two words of a dwell of four on stream 0")
+    require_phase(scenario, "dwell")
+    if scenario.sweep_state["count"] != 2:
+        raise RuntimeError("dwell count before the SKIP writes")
+    scenario.sweep_skip(0x1)
+    scenario.sweep_skip(0x0)
+    scenario.check_status()
+    rows = pattern_rows(rng, 210, [(30, 5), (30, 15), (30, 15), (30, 15)])
+    scenario.traffic(rows, note="SKIP bit 0 set and cleared in mid-dwell, stream 1 counts on")
+    sweep_finished(scenario)
+    scenario.read(REG_SWEEP_STATUS, 8, 0x3F)
+    return scenario
+
+
+# ------------------------------------------------------------ skip_refill
+
+def build_skip_refill(eq_taps):
+    scenario = Scenario("skip_refill", 1404, eq_taps)
+    rng = scenario.rng
+    scenario.fill_library([2, 10, 11, 12, 18, 19, 20, 21, 26, 30])
+    scenario.refill(0)
+    scenario.select(2, ALL_STREAMS)
+    scenario.traffic(pattern_rows(rng, 30, [FRAMED] * 4), note="set 2 on every stream")
+
+    # the sweep loads stream 3, whose link then stops
+    scenario.sweep(10, 12, 1)
+    scenario.op(OP_PENDING, 0, ALL_STREAMS)
+    rows = pattern_rows(rng, 70, [FRAMED, FRAMED, FRAMED, None])
+    scenario.traffic(rows, note="stream 3 stops with a pending set")
+    require_phase(scenario, "swap")
+    scenario.read(REG_SWEEP_STATUS, 10, 0x3F)
+    scenario.check_status()
+    scenario.sweep_skip(0x8)
+    rows = pattern_rows(rng, 60, [FRAMED, FRAMED, FRAMED, None])
+    scenario.traffic(rows, note="stream 3 skipped, the sweep goes on")
+    require_phase(scenario, "dwell")
+    scenario.check_status()
+
+    # the refill ends with partition 3 busy on its old bank
+    scenario.refill(8)
+    scenario.check_status()
+    scenario.read(REG_SWEEP_STATUS, 10, 0x3F)
+    scenario.refill_refused(16)
+    scenario.read(REG_REFILL, 8)
+    scenario.read(REG_IRQ_STATUS, 0, 1)
+    scenario.check_status()
+
+    # stream 3 resumes, swaps to its set from the old bank and takes the role
+    rows = pattern_rows(rng, 80, [FRAMED, FRAMED, FRAMED, (20, 30, "resume")])
+    scenario.traffic(rows, note="stream 3 resumes and takes the role")
+    require_phase(scenario, "dwell")
+    scenario.check_status()
+
+    # The cleared bit takes stream 3 into the next load, from the bank that
+    # the refill wrote while its partition was busy.
+    scenario.sweep_skip(0x0)
+    scenario.traffic(pattern_rows(rng, 60, [FRAMED] * 4), note="stream 3 included at the next load")
+    require_phase(scenario, "dwell")
+    scenario.check_status()
+    scenario.refill(16)
+    scenario.check_status()
+    scenario.traffic(pattern_rows(rng, 40, [FRAMED] * 4), note="sweep restarted after the accepted refill")
+    scenario.write(REG_CTRL, 0)
+    scenario.sweep_stop()
+    scenario.poll(REG_STATUS, 0, STATUS_SWEEP_BUSY)
+
+    # the same with a TAP_SELECT to an idle stream
+    scenario.select(5, 0x2)
+    scenario.refill(24)
+    scenario.check_status()
+    scenario.refill_refused(0)
+    scenario.check_status()
+    scenario.traffic(pattern_rows(rng, 30, [FRAMED] * 4), note="stream 1 swaps and takes the role")
+    scenario.check_status()
+    scenario.select(6, ALL_STREAMS)
+    scenario.traffic(pattern_rows(rng, 30, [FRAMED] * 4), note="set 6 of the bank written while stream 1 was busy")
+    scenario.refill(0)
+    scenario.check_status()
+    return scenario
+
+
+def sweep_resets(scenario):
+    rng = scenario.rng
+    scenario.fill_library(range(3, 7))
+    scenario.write(REG_IRQ_ENABLE, 2)
+    scenario.refill(0)
+
+    # fabric reset in mid-dwell; the sample domain and SKIP run on
+    scenario.sweep(3, 6, 1, skip=0x8)
+    scenario.op(OP_PENDING, 0, 0x7)
+    rows = pattern_rows(rng, 300, [FRAMED, FRAMED, FRAMED, None])
+    rows[100].trigger = True
+    scenario.traffic(rows, wait=False, note="fabric reset in mid-sweep")
+    scenario.op(OP_TRIGGER)
+    scenario.call(CALL_FABRIC_RESET_SWEEP, sweep_config(3, 6, 1, 0x8))
+    scenario.op(OP_TRAFFIC_WAIT)
+    sweep_finished(scenario)
+    scenario.read(REG_SWEEP_CFG, sweep_config(3, 6, 1, 0x8))
+
+    # sample reset in mid-dwell; SKIP returns to zero and the sweep stops
+    scenario.sweep(3, 6, 1, skip=0x2)
+    scenario.op(OP_PENDING, 0, 0xD)
+    rows = pattern_rows(rng, 1200, [FRAMED, None, FRAMED, FRAMED])
+    rows[100].trigger = True
+    rows[100].reset = True
+    scenario.traffic(rows, wait=False, note="sample reset in mid-sweep")
+    scenario.op(OP_TRIGGER)
+    scenario.call(CALL_SAMPLE_RESET_SWEEP, sweep_config(4, 5, 2, 0x4))
+    scenario.op(OP_TRAFFIC_WAIT)
+    scenario.read(REG_SWEEP_CFG, sweep_config(0, SET_MAX, 0))
+    scenario.read(REG_CTRL, 0)
+    scenario.read(REG_SWEEP_STATUS, 0)
+    scenario.read(REG_IRQ_STATUS, 0)
+    scenario.check_status()
+
+    # the sweep stays stopped once the banks are valid again
+    scenario.refill(0)
+    scenario.check_status()
+    scenario.traffic(pattern_rows(rng, 40, [FRAMED] * 4), note="no load after the sample reset")
+    scenario.check_status()
+
+
+def build_skip_sweep(eq_taps):
+    scenario = Scenario("skip_sweep", 1101, eq_taps)
+    sweep_skip_zero(scenario)
+    sweep_idle_streams(scenario)
+    sweep_resets(scenario)
+    return scenario
+
+
 BUILDERS = {
     "workload":    build_workload,
     "swaps":       build_swaps,
@@ -967,6 +1459,9 @@
     "saturation":  build_saturation,
     "testmode":    build_testmode,
     "reset_edges": build_reset_edges,
+    "skip_sweep":  build_skip_sweep,
+    "skip_writes": build_skip_writes,
+    "skip_refill": build_skip_refill,
 }
 
 
