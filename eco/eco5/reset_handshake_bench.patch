# ============================================================================
# reset_handshake_bench.patch : bench checks of the reset handshake fixes
# ============================================================================

--- a/tb/rishi_cdeq_tb.sv
+++ b/tb/rishi_cdeq_tb.sv
@@ -165,6 +165,29 @@
   localparam int  REFILL_HOLDS        = 3;
   localparam int  REFILL_WINDOW       = 4;
 
+  // ------------------------------------------------------------ reset phase sweeps
+  // Sample reset pulses start up to PHASE_CYCLES sample cycles into the
+  // data phase of a bridged write. A fabric reset falls between 1.0 and
+  // 1.5 fabric cycles into a write's data phase, and a transfer follows a
+  // fabric reset at one of the first WINDOW_EDGES edges after the release.
+  localparam int  PHASE_WRITES        = 80;
+  localparam int  LIBRARY_WRITES      = 120;
+  localparam int  PHASE_SELECTS       = 160;
+  localparam int  PHASE_CYCLES        = 25;
+  localparam real PULSE_MIN_NS        = 0.1;
+  localparam int  PULSE_CYCLES        = 4;
+  localparam real SELECT_PULSE_MIN_NS = 0.3;
+  localparam int  SELECT_PULSE_CYCLES = 3;
+  localparam int  SERVED_TAIL         = 4;
+  localparam int  PIPELINE_ROUNDS     = 32;
+  localparam int  WINDOW_ROUNDS       = 60;
+  localparam int  WINDOW_EDGES        = 5;
+
+  // ------------------------------------------------------------ last sweep pass
+  localparam int  LAST_PASS_ROUNDS    = 12;
+  localparam int  FRAME_MIN           = 10;
+  localparam int  FRAME_SPREAD        = 11;
+
   // ------------------------------------------------------------ reporting
   localparam int  ERROR_LIMIT         = 20;
 
@@ -205,7 +228,18 @@
   // another slave on the same bus stretches its own data phases
   logic                            other_ready;
 
-  assign ahb_hready = ahb_hreadyout & other_ready;
+  // With bus_mux set, HREADY comes from the slave that holds the data
+  // phase, as in an AHB-Lite interconnect, and is high while no slave of
+  // this bench holds one. Otherwise this slave's HREADYOUT is looped back.
+  bit                              bus_mux;
+  logic                            data_select = 1'b0;
+
+  always @(posedge clk_fabric) begin
+    if (ahb_hready === 1'b1)
+      data_select <= ahb_hsel;
+  end
+
+  assign ahb_hready = bus_mux ? (data_select ? ahb_hreadyout : other_ready) : ahb_hreadyout & other_ready;
 
   rishi_cdeq dut (
     .clk_sample    (clk_sample),
@@ -247,6 +281,9 @@
   real                     sample_period;
   int                      errors;
   logic [31:0]             random_state;
+  int                      seed;
+  string                   procedure_name;
+  int                      procedure_errors;
 
   // ------------------------------------------------------------ vectors
   logic [ENTRY_BITS-1:0]   row_memory     [4*ROWS_MAX];
@@ -263,6 +300,9 @@
   bit                      sample_reset_request;
   int                      reset_release_cycle;
   int                      release_first_accept;
+  bit                      reset_direct;
+  logic [STREAMS-1:0]      frame_streams;
+  int                      frame_period;
 
   bit                      capture_words;
   bit                      traffic_start;
@@ -316,6 +356,7 @@
   bit                      ahb_aligned;
   int                      ahb_count;
   bit                      test_clk_run;
+  bit                      release_window;
   real                     refill_mark;
   event                    ahb_address_event;
 
@@ -342,8 +383,16 @@
     $finish;
   endtask
 
+  // A procedure after the plan shows at most ERROR_LIMIT errors and then
+  // runs on, so that the procedure after it is still reported.
   task automatic fail(input string message);
     errors++;
+    if (procedure_name != "") begin
+      procedure_errors++;
+      if (procedure_errors <= ERROR_LIMIT)
+        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
+      return;
+    end
     $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
     if (errors >= ERROR_LIMIT) begin
       $display("BENCH FAIL error limit reached");
@@ -355,6 +404,15 @@
     $display("[%0.3f ns] %s", $realtime, message);
   endtask
 
+  function automatic void seed_random(input string name);
+    random_state = 32'h1F2E_3D4C;
+    for (int index = 0; index < name.len(); index++)
+      random_state = random_state ^ (32'(name[index]) << (8 * (index % 4)));
+    random_state = random_state ^ (seed * 32'h9E37_79B9);
+    if (random_state == 0)
+      random_state = 32'h1F2E_3D4C;
+  endfunction
+
   function automatic logic [31:0] next_random();
     random_state = random_state ^ (random_state << 13);
     random_state = random_state ^ (random_state >> 17);
@@ -515,6 +573,8 @@
 
   task automatic apply_reset_request();
     int slot;
+    if (reset_direct)
+      return;
     if (sample_reset_request && rst_sample_n) begin
       rst_sample_n       = 1'b0;
       for (int offset = 1; offset < BLOCK_LATENCY; offset++) begin
@@ -572,6 +632,15 @@
       ring_release[slot][stream]             = releasing;
     end
 
+    // unchecked frames for runs without vectors
+    if (frame_streams != '0) begin
+      for (int stream = 0; stream < STREAMS; stream++) begin
+        rx_valid[stream] = frame_streams[stream];
+        rx_sof[stream]   = frame_streams[stream] && (sample_cycle % frame_period == 0);
+      end
+      rx_data = {STREAMS * DIN_WIDTH / 32{32'(sample_cycle) ^ 32'h3C5A_96E1}};
+    end
+
     // words held at the pins while the clock roots only pulse for capture
     if (capture_words) begin
       rx_valid = '1;
@@ -669,6 +738,9 @@
     check_enable         = 1'b0;
     reset_release_cycle  = -1000;
     release_first_accept = -1;
+    reset_direct         = 1'b0;
+    frame_streams        = '0;
+    frame_period         = 16;
     capture_words        = 1'b0;
     traffic_start        = 1'b0;
     traffic_active       = 1'b0;
@@ -809,8 +881,8 @@
       if (ahb_abort)
         return;
 
-      if (data_phase >= 0 && (transfer_other[data_phase] >= 0 || !transfer_select[data_phase] ||
-                              !transfer_trans[data_phase][1])) begin
+      if (data_phase >= 0 && !release_window && (transfer_other[data_phase] >= 0 || !transfer_select[data_phase] ||
+                                                 !transfer_trans[data_phase][1])) begin
         if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
           fail($sformatf("address %h: hreadyout %b hresp %b in the data phase of a transfer not for this slave",
                          transfer_address[data_phase], ahb_hreadyout, ahb_hresp));
@@ -864,6 +936,18 @@
     end
   end
 
+  // HREADYOUT is low from the release of rst_fabric_n until the fourth
+  // rising edge after it.
+  initial begin
+    release_window = 1'b0;
+    forever begin
+      @(posedge rst_fabric_n);
+      release_window = 1'b1;
+      repeat (RELEASE_EDGES) @(posedge clk_fabric);
+      release_window = 1'b0;
+    end
+  end
+
   // Between transfers the slave shows a ready OKAY.
   initial begin
     idle_check = 1'b0;
@@ -2708,6 +2792,566 @@
   endtask
 
   // ==========================================================================
+  // Procedure: reset phases
+  // ==========================================================================
+
+  function automatic real random_between(input real low, input real high);
+    return low + (high - low) * real'(next_random() % 10000) / 10000.0;
+  endfunction
+
+  // Drives rst_sample_n off the sample clock grid.
+  task automatic sample_reset_pulse(input real width);
+    reset_direct = 1'b1;
+    rst_sample_n = 1'b0;
+    #(width);
+    rst_sample_n = 1'b1;
+    reset_direct = 1'b0;
+  endtask
+
+  // A pulse reaches BRIDGE through the domain reset and a synchronizer,
+  // so the bench waits well past both before it reads the result.
+  task automatic sample_reset_settle();
+    fabric_cycles(2 * RELEASE_EDGES);
+    wait_bridge_idle();
+  endtask
+
+  task automatic streams_idle();
+    logic [31:0] data;
+    ahb_read(REG_STATUS, data);
+    if (data[11:8] == 4'h0)
+      return;
+    sample_reset_set(1'b1);
+    sample_cycles(4);
+    sample_reset_set(1'b0);
+    sample_reset_settle();
+    ahb_check(REG_STATUS, 32'h0, 32'hFF00);
+  endtask
+
+  // One bridged write with a sample reset pulse of the given width,
+  // starting offset ns after the edge that takes its address phase
+  task automatic write_across_pulse(input logic [9:0] address, input logic [31:0] value, input real offset,
+                                    input real width, output int result);
+    logic [31:0] unused;
+    result = RESULT_DROPPED;
+    fork
+      ahb_access(1'b1, address, value, unused, result);
+      begin
+        @(ahb_address_event);
+        @(posedge clk_fabric);
+        #(offset);
+        sample_reset_pulse(width);
+      end
+    join
+    sample_reset_settle();
+  endtask
+
+  // A write is answered ERROR with nothing done, or OKAY and done. A write
+  // done before the reset acted is then undone by it, so OKAY may also
+  // find the reset value.
+  task automatic sweep_config_phases();
+    logic [31:0] value;
+    real         offset;
+    real         width;
+    string       moment;
+    int          result;
+    int          refused;
+    int          written;
+    int          undone;
+
+    refused = 0;
+    written = 0;
+    undone  = 0;
+    for (int trial = 0; trial < PHASE_WRITES; trial++) begin
+      value  = {4'h0, 4'(next_random()), 8'(next_random()), 2'b0, 6'(next_random() % 48), 2'b0,
+                6'(next_random() % 47 + 1)};
+      offset = random_between(0.0, PHASE_CYCLES * sample_period);
+      width  = random_between(PULSE_MIN_NS, PULSE_CYCLES * sample_period);
+      moment = $sformatf("SWEEP_CFG write %h, reset pulse of %0.3f ns from %0.3f ns into the data phase", value,
+                         width, offset);
+      write_across_pulse(REG_SWEEP_CFG, value, offset, width, result);
+      ahb_set(0, 1'b0, REG_SWEEP_CFG, '0);
+      ahb_set(1, 1'b0, REG_IRQ_STATUS, '0);
+      ahb_run(2);
+      if (transfer_result[0] != RESULT_OKAY || transfer_result[1] != RESULT_OKAY) begin
+        fail($sformatf("%s: reads after it %s %s", moment, result_name(transfer_result[0]),
+                       result_name(transfer_result[1])));
+        continue;
+      end
+      if (transfer_rdata[1] !== 32'h0)
+        fail($sformatf("%s: IRQ_STATUS %h, expected 0", moment, transfer_rdata[1]));
+      if (result == RESULT_ERROR) begin
+        refused++;
+        if (transfer_rdata[0] !== SWEEP_CFG_RESET)
+          fail($sformatf("%s: ERROR, but SWEEP_CFG reads %h", moment, transfer_rdata[0]));
+      end else if (result == RESULT_OKAY) begin
+        if (transfer_rdata[0] === value)
+          written++;
+        else if (transfer_rdata[0] === SWEEP_CFG_RESET)
+          undone++;
+        else
+          fail($sformatf("%s: OKAY, SWEEP_CFG reads %h", moment, transfer_rdata[0]));
+      end else begin
+        fail($sformatf("%s: no response", moment));
+      end
+    end
+    note($sformatf("sample reset pulses across a SWEEP_CFG write: %0d writes, ERROR %0d, OKAY %0d, %s %0d",
+                   PHASE_WRITES, refused, written, "OKAY and reset after", undone));
+  endtask
+
+  // TAP_SELECT of every stream with none busy and the loader idle is never
+  // refused, whatever the reset meets.
+  task automatic tap_select_phases();
+    logic [31:0] value;
+    logic [31:0] status;
+    real         offset;
+    real         width;
+    string       moment;
+    int          result;
+    int          refused;
+    int          loaded;
+    int          undone;
+
+    refused = 0;
+    loaded  = 0;
+    undone  = 0;
+    for (int trial = 0; trial < PHASE_SELECTS; trial++) begin
+      streams_idle();
+      value  = 32'h0000_0F00 | 32'(next_random() % 48);
+      offset = random_between(0.0, PHASE_CYCLES * sample_period);
+      width  = random_between(SELECT_PULSE_MIN_NS, SELECT_PULSE_CYCLES * sample_period);
+      moment = $sformatf("TAP_SELECT %h, reset pulse of %0.3f ns from %0.3f ns into the data phase", value, width,
+                         offset);
+      write_across_pulse(REG_TAP_SELECT, value, offset, width, result);
+      ahb_set(0, 1'b0, REG_STATUS, '0);
+      ahb_set(1, 1'b0, REG_IRQ_STATUS, '0);
+      ahb_run(2);
+      status = transfer_rdata[0];
+      if (transfer_result[0] != RESULT_OKAY || transfer_result[1] != RESULT_OKAY) begin
+        fail($sformatf("%s: reads after it %s %s", moment, result_name(transfer_result[0]),
+                       result_name(transfer_result[1])));
+        continue;
+      end
+      if (transfer_rdata[1] !== 32'h0) begin
+        fail($sformatf("%s: %s, IRQ_STATUS %h, expected 0", moment, result_name(result), transfer_rdata[1]));
+        ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+      end
+      if ((status & 32'h0000_00F7) !== 32'h0)
+        fail($sformatf("%s: STATUS %h", moment, status));
+      if (result == RESULT_ERROR) begin
+        refused++;
+        if (status[15:8] !== 8'h00)
+          fail($sformatf("%s: ERROR, but STATUS %h shows a load", moment, status));
+      end else if (result == RESULT_OKAY) begin
+        if (status[15:8] === 8'hFF)
+          loaded++;
+        else if (status[15:8] === 8'h00)
+          undone++;
+        else
+          fail($sformatf("%s: OKAY, STATUS %h", moment, status));
+      end else begin
+        fail($sformatf("%s: no response", moment));
+      end
+    end
+    note($sformatf("sample reset pulses across a TAP_SELECT: %0d writes, ERROR %0d, OKAY %0d, %s %0d",
+                   PHASE_SELECTS, refused, loaded, "OKAY and reset after", undone));
+  endtask
+
+  // An access at each fabric cycle from the release of a sample reset. It
+  // may meet the reset and get ERROR, but it is done exactly when it gets
+  // OKAY, and the late ones are served.
+  task automatic access_after_sample_reset(input bit select);
+    logic [9:0]  address;
+    logic [31:0] value;
+    logic [31:0] unused;
+    logic [31:0] data;
+    logic [31:0] flags;
+    bit          done;
+    int          result;
+    int          first;
+
+    address = select ? REG_TAP_SELECT : REG_SWEEP_CFG;
+    first   = -1;
+    for (int offset = 0; offset < RESTART_OFFSETS; offset++) begin
+      streams_idle();
+      value = select ? 32'h0000_0F00 | 32'(next_random() % 48) : 32'h0000_2A00 | 32'(next_random() % 42 + 1);
+      sample_reset_set(1'b1);
+      sample_cycles(8);
+      sample_reset_set(1'b0);
+      @(negedge clk_fabric);
+      if (offset > 0)
+        fabric_cycles(offset);
+      ahb_access(1'b1, address, value, unused, result, 1'b1);
+      wait_bridge_idle();
+      ahb_set(0, 1'b0, select ? REG_STATUS : REG_SWEEP_CFG, '0);
+      ahb_set(1, 1'b0, REG_IRQ_STATUS, '0);
+      ahb_run(2);
+      data  = transfer_rdata[0];
+      flags = transfer_rdata[1];
+      done  = select ? data[15:8] === 8'hFF : data === value;
+      if (result == RESULT_DROPPED || flags !== 32'h0 ||
+          !(result == RESULT_OKAY ? done : (select ? data[15:8] === 8'h00 : data === SWEEP_CFG_RESET)))
+        fail($sformatf("write %h to %h %0d fabric cycles after the sample reset: %s, then %h, IRQ_STATUS %h", value,
+                       address, offset, result_name(result), data, flags));
+      if (result == RESULT_OKAY && first < 0)
+        first = offset;
+      if (result != RESULT_OKAY && offset >= RESTART_OFFSETS - SERVED_TAIL)
+        fail($sformatf("write %h to %h %0d fabric cycles after the sample reset: %s", value, address, offset,
+                       result_name(result)));
+      if (flags !== 32'h0)
+        ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    end
+    note($sformatf("write to %h after a sample reset: first served %0d fabric cycles after the release", address,
+                   first));
+  endtask
+
+  // Every stream's first word after a sample reset is the one presented in
+  // the cycle after the fourth rising edge from the release. eq_ is not
+  // compared with a model here, only its valid bits are watched.
+  task automatic release_first_word();
+    int first [STREAMS];
+
+    check_enable  = 1'b0;
+    frame_streams = '1;
+    frame_period  = 8;
+    for (int length = 1; length <= 6; length++) begin
+      sample_reset_set(1'b1);
+      sample_cycles(length);
+      sample_reset_set(1'b0);
+      for (int stream = 0; stream < STREAMS; stream++)
+        first[stream] = -1;
+      for (int cycle = 1; cycle <= RELEASE_EDGES + BLOCK_LATENCY + 4; cycle++) begin
+        @(negedge clk_sample);
+        for (int stream = 0; stream < STREAMS; stream++)
+          if (first[stream] < 0 && eq_valid[stream] === 1'b1)
+            first[stream] = cycle - BLOCK_LATENCY;
+      end
+      for (int stream = 0; stream < STREAMS; stream++)
+        if (first[stream] != RELEASE_EDGES)
+          fail($sformatf("stream %0d: first word taken %0d cycles after a %0d-cycle sample reset, expected %0d",
+                         stream, first[stream], length, RELEASE_EDGES));
+    end
+    frame_streams = '0;
+  endtask
+
+  // A sample reset pulse across a LIB_CMD write. The SRAM keeps its words
+  // through the reset, so OKAY must find the new word and ERROR the old
+  // one. A pulse that ends before the request reaches the sample side lets
+  // the command run on the reset LIB_ADDR and LIB_DATA, which writes zero
+  // to word 0 and leaves the target as it was.
+  task automatic procedure_library_reset_phase();
+    logic [8:0]   address;
+    logic [127:0] word;
+    logic [127:0] previous;
+    logic [127:0] current;
+    logic [127:0] word0_previous;
+    logic [127:0] word0_current;
+    logic [31:0]  data;
+    logic [31:0]  flags;
+    real          offset;
+    real          width;
+    string        moment;
+    int           result;
+    int           refused;
+    int           written;
+    int           cleared;
+
+    // known words ahead of the sweep
+    address        = 9'h15A;
+    previous       = random_word();
+    word0_previous = random_word();
+    library_write(address, previous);
+    library_write(9'h000, word0_previous);
+    library_read(address, current);
+    library_read(9'h000, word0_current);
+    if (current !== previous || word0_current !== word0_previous)
+      fail($sformatf("library words %h and 000 read %h and %h, written %h and %h", address, current,
+                     word0_current, previous, word0_previous));
+    previous       = current;
+    word0_previous = word0_current;
+
+    refused = 0;
+    written = 0;
+    cleared = 0;
+    for (int trial = 0; trial < LIBRARY_WRITES; trial++) begin
+      word   = random_word();
+      offset = random_between(0.0, PHASE_CYCLES * sample_period);
+      width  = random_between(PULSE_MIN_NS, PULSE_CYCLES * sample_period);
+      moment = $sformatf("LIB_CMD write of word %h, reset pulse of %0.3f ns from %0.3f ns into the data phase",
+                         address, width, offset);
+      ahb_write(REG_LIB_ADDR, {23'b0, address});
+      for (int index = 0; index < 4; index++)
+        ahb_write(REG_LIB_DATA0 + 10'(4 * index), word[32*index +: 32]);
+      write_across_pulse(REG_LIB_CMD, 32'd1, offset, width, result);
+
+      // registers reset, SRAM kept
+      ahb_read(REG_LIB_ADDR, data);
+      ahb_read(REG_IRQ_STATUS, flags);
+      if (data !== 32'h0 || flags !== 32'h0)
+        fail($sformatf("%s: LIB_ADDR %h and IRQ_STATUS %h after it, expected 0", moment, data, flags));
+      library_read(address, current);
+      library_read(9'h000, word0_current);
+
+      if (result == RESULT_ERROR) begin
+        refused++;
+        if (current !== previous || word0_current !== word0_previous)
+          fail($sformatf("%s: ERROR, but word %h is %h (before %h) and word 000 is %h (before %h)", moment,
+                         address, current, previous, word0_current, word0_previous));
+      end else if (result == RESULT_OKAY) begin
+        if (current === word && word0_current === word0_previous)
+          written++;
+        else if (current === previous && word0_current === '0)
+          cleared++;
+        else
+          fail($sformatf("%s: OKAY, but word %h is %h (before %h, written %h) and word 000 is %h (before %h)",
+                         moment, address, current, previous, word, word0_current, word0_previous));
+      end else begin
+        fail($sformatf("%s: no response", moment));
+      end
+
+      previous = current;
+      if (word0_current !== word0_previous)
+        library_write(9'h000, word0_previous);
+    end
+    note($sformatf("sample reset pulses across a LIB_CMD write: %0d writes, ERROR %0d, OKAY %0d, %s %0d",
+                   LIBRARY_WRITES, refused, written, "OKAY after the reset with cleared registers", cleared));
+  endtask
+
+  task automatic procedure_sample_reset_phase();
+    sweep_config_phases();
+    tap_select_phases();
+    access_after_sample_reset(1'b0);
+    access_after_sample_reset(1'b1);
+    release_first_word();
+  endtask
+
+  // Back-to-back writes of LIB_DATA2 and LIB_DATA3, with rst_fabric_n
+  // falling 1.0 to 1.5 fabric cycles into the first data phase. The master
+  // is not reset: it sees HREADY rise, completes the LIB_DATA3 address
+  // phase at its next edge and then goes IDLE. The first write is done
+  // whole or not at all, and the second is dropped.
+  task automatic procedure_fabric_reset_pipeline();
+    logic [31:0] previous_low;
+    logic [31:0] previous_high;
+    logic [31:0] written_low;
+    logic [31:0] written_high;
+    logic [31:0] data;
+    real         fall;
+    int          taken;
+
+    bus_mux    = 1'b1;
+    idle_check = 1'b0;
+    guard_set();
+    taken = 0;
+    for (int round = 0; round < PIPELINE_ROUNDS; round++) begin
+      previous_low  = next_random();
+      previous_high = next_random();
+      written_low   = ~previous_low;
+      written_high  = ~previous_high;
+      ahb_write(REG_LIB_DATA0 + 10'h8, previous_low);
+      ahb_write(REG_LIB_DATA0 + 10'hC, previous_high);
+      wait_bridge_idle();
+      fall = random_between(1.0, 1.5) * FABRIC_PERIOD;
+      ahb_set(0, 1'b1, REG_LIB_DATA0 + 10'h8, written_low);
+      ahb_set(1, 1'b1, REG_LIB_DATA0 + 10'hC, written_high);
+      fork
+        ahb_run(2);
+        begin
+          @(ahb_address_event);
+          @(posedge clk_fabric);
+          #(fall);
+          rst_fabric_n = 1'b0;
+          fabric_cycles(1 + round % 4);
+          fabric_reset_release();
+        end
+      join
+      fabric_wait_ready();
+      wait_bridge_idle();
+      ahb_read(REG_LIB_DATA0 + 10'h8, data);
+      if (data === written_low)
+        taken++;
+      else if (data !== previous_low)
+        fail($sformatf("fabric reset %0.3f ns into a LIB_DATA2 write: LIB_DATA2 %h, written %h, before %h", fall,
+                       data, written_low, previous_low));
+      ahb_read(REG_LIB_DATA0 + 10'hC, data);
+      if (data !== previous_high)
+        fail($sformatf("fabric reset %0.3f ns into a LIB_DATA2 write: LIB_DATA3 %h, expected %h (writes %h, %h)",
+                       fall, data, previous_high, written_low, written_high));
+      guard_check();
+    end
+    guard_clear();
+    idle_check = 1'b1;
+    note($sformatf("fabric reset across back-to-back writes: %0d rounds, first write done %0d", PIPELINE_ROUNDS,
+                   taken));
+  endtask
+
+  // A read or write of LIB_DATA1, or a read of ID, whose address phase
+  // the interconnect completes at edge k after the release of
+  // rst_fabric_n, before the fabric logic leaves reset. The bus is IDLE,
+  // or the transfer before went to another slave that answered with no
+  // wait state.
+  task automatic procedure_fabric_reset_window();
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] data;
+    string       moment;
+    bit          write;
+    bit          identity;
+    bit          behind;
+    int          hold;
+    int          edge_index;
+    int          index;
+
+    bus_mux    = 1'b1;
+    idle_check = 1'b0;
+    for (int round = 0; round < WINDOW_ROUNDS; round++) begin
+      previous   = next_random();
+      value      = ~previous;
+      write      = round % 3 == 1;
+      identity   = round % 3 == 2;
+      edge_index = 1 + (round / 3) % WINDOW_EDGES;
+      behind     = edge_index > 1 && (round / (3 * WINDOW_EDGES)) % 2 == 1;
+      hold       = next_random() % 5;
+      expected   = identity ? ID_VALUE : (write ? value : previous);
+      ahb_write(REG_LIB_DATA0 + 10'h4, previous);
+      wait_bridge_idle();
+
+      fabric_reset_assert();
+      fabric_reset_hold(hold);
+      fabric_reset_release();
+      index = 0;
+      if (behind) begin
+        ahb_set(0, 1'b1, 10'h2A0, next_random(), TRANS_NONSEQ, SIZE_WORD, 1'b0, 0);
+        index = 1;
+      end
+      ahb_set(index, write, identity ? REG_ID : REG_LIB_DATA0 + 10'h4, value);
+      fork
+        for (int edge_count = 0; edge_count < RELEASE_EDGES; edge_count++) begin
+          if (edge_count > 0)
+            @(negedge clk_fabric);
+          #(SETTLE);
+          if (ahb_hreadyout !== 1'b0)
+            fail($sformatf("hreadyout %b %0d fabric edges after the release", ahb_hreadyout, edge_count));
+        end
+        begin
+          if (edge_index - 1 - index > 0)
+            fabric_cycles(edge_index - 1 - index);
+          ahb_run(index + 1, 1'b1);
+        end
+      join
+
+      if (identity)
+        moment = "read of ID";
+      else if (write)
+        moment = "write of LIB_DATA1";
+      else
+        moment = "read of LIB_DATA1";
+      moment = $sformatf("%s taken at edge %0d after a %0d-cycle fabric reset", moment, edge_index, hold + 1);
+      if (behind)
+        moment = {moment, ", behind another slave"};
+      if (transfer_result[index] != RESULT_OKAY || (!write && transfer_rdata[index] !== expected))
+        fail($sformatf("%s: %s %h, expected OKAY %h", moment, result_name(transfer_result[index]),
+                       transfer_rdata[index], expected));
+      wait_bridge_idle();
+      ahb_read(REG_LIB_DATA0 + 10'h4, data);
+      if (data !== (write ? value : previous))
+        fail($sformatf("%s: LIB_DATA1 %h, expected %h", moment, data, write ? value : previous));
+    end
+    idle_check = 1'b1;
+    note($sformatf("transfers taken in the fabric release window: %0d rounds", WINDOW_ROUNDS));
+  endtask
+
+  // ==========================================================================
+  // Procedure: last sweep pass
+  // ==========================================================================
+
+  // Stream 2 holds a set that never swaps, because it has no words. A
+  // one-pass sweep of stream 1 alone has SKIP cleared in its swap wait or
+  // dwell, and must still end after the dwell.
+  task automatic procedure_sweep_last_pass();
+    logic [31:0] config_value;
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    logic [31:0] data;
+    logic [5:0]  candidate;
+    int          dwell;
+    int          wait_cycles;
+    int          in_dwell;
+    real         loaded;
+    real         deadline;
+    bit          busy;
+
+    check_enable  = 1'b0;
+    frame_streams = 4'b1011;
+    ahb_write(REG_REFILL, 32'd0);
+    wait_refill(REFILL_CLEAR);
+    ahb_write(REG_TAP_SELECT, 32'h0000_0405);
+    ahb_poll(REG_STATUS, 32'h4400, 32'h4400);
+    candidate = 6'd0;
+    in_dwell  = 0;
+
+    for (int round = 0; round < LAST_PASS_ROUNDS; round++) begin
+      candidate    = 6'((candidate + 1 + next_random() % 46) % 48);
+      dwell        = 8 + next_random() % 8;
+      frame_period = FRAME_MIN + next_random() % FRAME_SPREAD;
+      config_value = {8'h0D, 8'(dwell), 2'b0, candidate, 2'b0, candidate};
+      ahb_write(REG_SWEEP_CFG, config_value);
+      ahb_write(REG_CTRL, 32'h1);
+      ahb_poll(REG_SWEEP_STATUS, 32'(candidate), 32'h3F);
+      loaded = $realtime;
+
+      // swap wait, start of the dwell, or later in it
+      if (round % 3 != 0)
+        ahb_poll(REG_STATUS, 32'h0, 32'h0200);
+      if (round % 3 == 2) begin
+        wait_cycles = int'(dwell * frame_period * sample_period / FABRIC_PERIOD / 2.0);
+        fabric_cycles(next_random() % wait_cycles);
+      end
+      ahb_set(0, 1'b0, REG_STATUS, '0);
+      ahb_set(1, 1'b1, REG_SWEEP_CFG, config_value & 32'h00FF_FFFF);
+      ahb_set(2, 1'b0, REG_STATUS, '0);
+      ahb_run(3);
+      status_before = transfer_rdata[0];
+      status_after  = transfer_rdata[2];
+      if (transfer_result[1] != RESULT_OKAY)
+        fail($sformatf("SWEEP_CFG write of SKIP 0 in the sweep: %s", result_name(transfer_result[1])));
+      if (status_before[1] && !status_before[9] && status_after[1])
+        in_dwell++;
+
+      // the pass ends within a frame or two of the last dwell word
+      deadline = loaded + (dwell + 4) * frame_period * sample_period + 20 * FABRIC_PERIOD;
+      busy     = 1'b1;
+      while (busy && $realtime < deadline) begin
+        ahb_read(REG_STATUS, data);
+        busy = data[STATUS_SWEEP_BUSY];
+      end
+      if (busy) begin
+        ahb_read(REG_CTRL, data);
+        fail($sformatf("%s %0d, DWELL %0d, frames of %0d cycles: still busy %0.1f ns after its load, CTRL %h",
+                       "one-pass sweep of candidate", candidate, dwell, frame_period, $realtime - loaded, data));
+        ahb_write(REG_CTRL, 32'h0);
+        ahb_poll(REG_STATUS, 32'h0, 32'h1 << STATUS_SWEEP_BUSY);
+      end else begin
+        ahb_check(REG_CTRL, 32'h0);
+        ahb_check(REG_IRQ_STATUS, 32'h2);
+        ahb_check(REG_SWEEP_STATUS, 32'(candidate));
+      end
+      ahb_check(REG_STATUS, 32'h4400, 32'h4403);
+      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+
+      // the loader takes commands again
+      command_write(REG_TAP_SELECT, 32'h0000_0200 | 32'(candidate), 1'b0, 1'b0,
+                    "TAP_SELECT to stream 1 after the pass");
+      ahb_poll(REG_STATUS, 32'h4400, 32'h4600);
+    end
+    note($sformatf("SKIP cleared in a one-pass sweep: %0d rounds, %0d of them in the dwell", LAST_PASS_ROUNDS,
+                   in_dwell));
+    if (in_dwell < LAST_PASS_ROUNDS / 3)
+      fail($sformatf("only %0d of %0d SWEEP_CFG writes landed in the dwell", in_dwell, LAST_PASS_ROUNDS));
+    frame_streams = '0;
+  endtask
+
+  // ==========================================================================
   // Reset sequence and plan
   // ==========================================================================
 
@@ -2883,13 +3527,40 @@
     fail("plan has no end");
   endtask
 
+  // The procedures without vectors run after the plan of the run that holds
+  // them. Each starts from both resets with the random sequence of its own
+  // name, so its sweep does not depend on the plan before it.
+  task automatic procedure_after_plan(input string name);
+    wait (traffic_done);
+    seed_random(name);
+    initial_reset();
+    bus_mux          = 1'b0;
+    procedure_name   = name;
+    procedure_errors = 0;
+    note($sformatf("procedure %s: sample period %0.4f ns", name, sample_period));
+
+    case (name)
+      "sample_reset_phase":    procedure_sample_reset_phase();
+      "library_reset_phase":   procedure_library_reset_phase();
+      "fabric_reset_window":   procedure_fabric_reset_window();
+      "fabric_reset_pipeline": procedure_fabric_reset_pipeline();
+      "sweep_last_pass":       procedure_sweep_last_pass();
+      default:                 fail($sformatf("no procedure %s", name));
+    endcase
+
+    if (procedure_errors > ERROR_LIMIT)
+      note($sformatf("procedure %s: %0d errors, the first %0d shown", name, procedure_errors, ERROR_LIMIT));
+    procedure_name = "";
+    bus_mux        = 1'b0;
+  endtask
+
   initial begin
-    errors       = 0;
-    random_state = 32'h1F2E_3D4C;
-    test_name    = "workload";
+    errors         = 0;
+    procedure_name = "";
+    test_name      = "workload";
     void'($value$plusargs("test=%s", test_name));
-    for (int index = 0; index < test_name.len(); index++)
-      random_state = random_state ^ (32'(test_name[index]) << (8 * (index % 4)));
+    void'($value$plusargs("seed=%d", seed));
+    seed_random(test_name);
 
     rst_fabric_n = 1'b0;
     ahb_abort    = 1'b0;
@@ -2908,6 +3579,20 @@
     note($sformatf("test %s: %0d rows, %0d library words, %0d windows, sample period %0.4f ns", test_name,
                    row_count, library_count, window_count, sample_period));
     run_plan();
+
+    case (test_name)
+      "library":
+        procedure_after_plan("library_reset_phase");
+      "resets":
+        procedure_after_plan("sample_reset_phase");
+      "reset_edges": begin
+        procedure_after_plan("fabric_reset_window");
+        procedure_after_plan("fabric_reset_pipeline");
+      end
+      "skip_sweep":
+        procedure_after_plan("sweep_last_pass");
+      default: ;
+    endcase
     wait (traffic_done);
     sample_cycles(4);
     finish_bench();
