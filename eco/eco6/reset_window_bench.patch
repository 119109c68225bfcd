# ============================================================================
# reset_window_bench.patch : bench checks of the short reset fixes
# ============================================================================

--- a/tb/rishi_cdeq_tb.sv
+++ b/tb/rishi_cdeq_tb.sv
@@ -188,6 +188,50 @@
   localparam int  FRAME_MIN           = 10;
   localparam int  FRAME_SPREAD        = 11;
 
+  // ------------------------------------------------------------ short fabric resets
+  // A pulse of rst_fabric_n shorter than a fabric cycle falls in one of the
+  // first data-phase cycles of a write, clear of both edges, or it spans the
+  // edge at which the master's next address phase completes. A master in
+  // reset drives stray write data for STRAY_CYCLES cycles, well past the
+  // point at which the slave leaves reset.
+  localparam int  SHORT_ROUNDS        = 36;
+  localparam int  SHORT_CYCLES        = 3;
+  localparam int  EDGE_ROUNDS         = 24;
+  localparam int  EDGE_CYCLES         = 3;
+  localparam int  PRESENT_ROUNDS      = 24;
+  localparam int  PRESENT_CYCLES      = 2;
+  localparam real SHORT_PULSE_MAX_NS  = 0.93;
+  localparam real EDGE_LEAD_MAX_NS    = 0.75;
+  localparam real MASTER_DELAY        = 0.05;
+  localparam int  STRAY_CYCLES        = 24;
+
+  // ------------------------------------------------------------ sample resets ahead of the request
+  // The pulse starts EARLY_FIRST to EARLY_LAST sample cycles after the edge
+  // that completes the command's address phase and lasts up to
+  // EARLY_PULSE_CYCLES, so it ends before the bridge raises its request.
+  localparam int  EARLY_COMMANDS      = 32;
+  localparam int  EARLY_REFILLS       = 12;
+  localparam int  EARLY_FIRST         = 1;
+  localparam int  EARLY_LAST          = 4;
+  localparam int  EARLY_PULSE_CYCLES  = 2;
+
+  // ------------------------------------------------------------ close sample resets
+  // With accesses running, the second pulse starts up to NOTICE_ROUNDS
+  // sample cycles after the first ends, which spans the end of the first
+  // one's notice. A reset acts for about RESET_REACH sample cycles past its
+  // pulse. With BRIDGE read instead, the second pulse starts NOTICE_GAP_FIRST
+  // to NOTICE_GAP_FIRST + NOTICE_GAP_SPAN cycles after the first ends and
+  // lasts at most NOTICE_SECOND_NS, where its notice is the hardest to see.
+  localparam int  NOTICE_ROUNDS       = 48;
+  localparam real NOTICE_PULSE_CYCLES = 1.5;
+  localparam int  RESET_REACH         = 8;
+  localparam int  NOTICE_CHECKS       = 96;
+  localparam int  NOTICE_GAP_FIRST    = 10;
+  localparam int  NOTICE_GAP_SPAN     = 8;
+  localparam real NOTICE_SECOND_NS    = 0.6;
+  localparam int  NOTICE_READS        = 16;
+  localparam real NOTICE_LATE_NS      = 5.0;
+
   // ------------------------------------------------------------ reporting
   localparam int  ERROR_LIMIT         = 20;
 
@@ -231,15 +275,28 @@
   // With bus_mux set, HREADY comes from the slave that holds the data
   // phase, as in an AHB-Lite interconnect, and is high while no slave of
   // this bench holds one. Otherwise this slave's HREADYOUT is looped back.
+  // With bus_reset also set, rst_fabric_n resets the interconnect, which
+  // then returns HREADY high until a slave takes a data phase again.
   bit                              bus_mux;
-  logic                            data_select = 1'b0;
+  bit                              bus_reset;
+  logic                            data_select    = 1'b0;
+  real                             select_time    = 0.0;
+  real                             bus_reset_time = -1.0;
 
   always @(posedge clk_fabric) begin
-    if (ahb_hready === 1'b1)
-      data_select <= ahb_hsel;
+    if (ahb_hready === 1'b1) begin
+      data_select <= ahb_hsel && !(bus_reset && rst_fabric_n === 1'b0);
+      select_time <= $realtime;
+    end
+  end
+
+  always @(negedge rst_fabric_n) begin
+    if (bus_reset)
+      bus_reset_time = $realtime;
   end
 
-  assign ahb_hready = bus_mux ? (data_select ? ahb_hreadyout : other_ready) : ahb_hreadyout & other_ready;
+  assign ahb_hready = bus_mux ? (data_select && select_time > bus_reset_time ? ahb_hreadyout : other_ready) :
+                                ahb_hreadyout & other_ready;
 
   rishi_cdeq dut (
     .clk_sample    (clk_sample),
@@ -3035,9 +3092,8 @@
 
   // A sample reset pulse across a LIB_CMD write. The SRAM keeps its words
   // through the reset, so OKAY must find the new word and ERROR the old
-  // one. A pulse that ends before the request reaches the sample side lets
-  // the command run on the reset LIB_ADDR and LIB_DATA, which writes zero
-  // to word 0 and leaves the target as it was.
+  // one. Word 0, at which the reset LIB_ADDR points, keeps its word either
+  // way.
   task automatic procedure_library_reset_phase();
     logic [8:0]   address;
     logic [127:0] word;
@@ -3053,7 +3109,6 @@
     int           result;
     int           refused;
     int           written;
-    int           cleared;
 
     // known words ahead of the sweep
     address        = 9'h15A;
@@ -3071,7 +3126,6 @@
 
     refused = 0;
     written = 0;
-    cleared = 0;
     for (int trial = 0; trial < LIBRARY_WRITES; trial++) begin
       word   = random_word();
       offset = random_between(0.0, PHASE_CYCLES * sample_period);
@@ -3099,8 +3153,6 @@
       end else if (result == RESULT_OKAY) begin
         if (current === word && word0_current === word0_previous)
           written++;
-        else if (current === previous && word0_current === '0)
-          cleared++;
         else
           fail($sformatf("%s: OKAY, but word %h is %h (before %h, written %h) and word 000 is %h (before %h)",
                          moment, address, current, previous, word, word0_current, word0_previous));
@@ -3112,8 +3164,197 @@
       if (word0_current !== word0_previous)
         library_write(9'h000, word0_previous);
     end
-    note($sformatf("sample reset pulses across a LIB_CMD write: %0d writes, ERROR %0d, OKAY %0d, %s %0d",
-                   LIBRARY_WRITES, refused, written, "OKAY after the reset with cleared registers", cleared));
+    note($sformatf("sample reset pulses across a LIB_CMD write: %0d writes, ERROR %0d, OKAY %0d", LIBRARY_WRITES,
+                   refused, written));
+  endtask
+
+  // A LIB_CMD write of word W met by a sample reset pulse that starts one
+  // to four sample cycles after its address phase, before the bridge raises
+  // the request. The reset clears LIB_ADDR and LIB_DATA, so a command run
+  // after it would write zero to word 0. The command ends with ERROR and
+  // changes no word, or with OKAY, W written and no other word changed.
+  task automatic library_command_early_reset();
+    logic [8:0]   addresses [4];
+    logic [127:0] words     [4];
+    logic [127:0] word0;
+    logic [127:0] word;
+    logic [127:0] current;
+    logic [127:0] zero_word;
+    logic [127:0] neighbour;
+    real          offset;
+    real          width;
+    string        moment;
+    int           slot;
+    int           next_slot;
+    int           result;
+    int           refused;
+    int           written;
+
+    addresses[0] = 9'h0A6;
+    addresses[1] = 9'h001;
+    addresses[2] = 9'h17C;
+    addresses[3] = 9'h0FF;
+    word0 = random_word();
+    library_write(9'h000, word0);
+    foreach (addresses[index]) begin
+      words[index] = random_word();
+      library_write(addresses[index], words[index]);
+    end
+
+    refused = 0;
+    written = 0;
+    for (int round = 0; round < EARLY_COMMANDS; round++) begin
+      slot      = round % 4;
+      next_slot = (slot + 1) % 4;
+      word      = random_word();
+      offset    = random_between(EARLY_FIRST, EARLY_LAST) * sample_period;
+      width     = random_between(PULSE_MIN_NS, EARLY_PULSE_CYCLES * sample_period);
+      moment    = $sformatf("LIB_CMD write of word %h, reset pulse of %0.3f ns from %0.3f ns after its address phase",
+                            addresses[slot], width, offset);
+      ahb_write(REG_LIB_ADDR, {23'b0, addresses[slot]});
+      for (int index = 0; index < 4; index++)
+        ahb_write(REG_LIB_DATA0 + 10'(4 * index), word[32*index +: 32]);
+      write_across_pulse(REG_LIB_CMD, 32'd1, offset, width, result);
+
+      library_read(addresses[slot], current);
+      library_read(9'h000, zero_word);
+      library_read(addresses[next_slot], neighbour);
+      if (result == RESULT_ERROR && current === words[slot])
+        refused++;
+      else if (result == RESULT_OKAY && current === word)
+        written++;
+      else
+        fail($sformatf("%s: %s, word %h is %h (before %h, written %h)", moment, result_name(result),
+                       addresses[slot], current, words[slot], word));
+      if (zero_word !== word0 || neighbour !== words[next_slot])
+        fail($sformatf("%s: %s, word 000 is %h (before %h) and word %h is %h (before %h)", moment,
+                       result_name(result), zero_word, word0, addresses[next_slot], neighbour, words[next_slot]));
+
+      words[slot] = current;
+      if (zero_word !== word0)
+        library_write(9'h000, word0);
+      if (neighbour !== words[next_slot])
+        library_write(addresses[next_slot], words[next_slot]);
+    end
+    note($sformatf("sample reset pulses ahead of a LIB_CMD request: %0d writes, ERROR %0d, OKAY %0d", EARLY_COMMANDS,
+                   refused, written));
+  endtask
+
+  // A REFILL met in the same way ends with ERROR and starts nothing, and
+  // the REFILL that follows the reset is taken.
+  task automatic refill_early_reset();
+    logic [31:0] status;
+    logic [31:0] flags;
+    logic [31:0] first;
+    real         offset;
+    real         width;
+    string       moment;
+    int          result;
+
+    for (int round = 0; round < EARLY_REFILLS; round++) begin
+      first  = 32'((round * 7) % 81);
+      offset = random_between(EARLY_FIRST, EARLY_LAST) * sample_period;
+      width  = random_between(PULSE_MIN_NS, EARLY_PULSE_CYCLES * sample_period);
+      moment = $sformatf("REFILL of %0d, reset pulse of %0.3f ns from %0.3f ns after its address phase", first, width,
+                         offset);
+      write_across_pulse(REG_REFILL, first, offset, width, result);
+      ahb_read(REG_STATUS, status);
+      ahb_read(REG_IRQ_STATUS, flags);
+      if (result != RESULT_ERROR || status[2:0] !== 3'b000 || flags !== 32'h0)
+        fail($sformatf("%s: %s, then STATUS %h and IRQ_STATUS %h, expected ERROR with no refill", moment,
+                       result_name(result), status, flags));
+      ahb_poll(REG_STATUS, 32'h0, 32'h1 << STATUS_REFILL_BUSY, 2000);
+      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+      command_write(REG_REFILL, first, 1'b0, 1'b0, {moment, ", REFILL after it"});
+      wait_refill(REFILL_CLEAR);
+      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    end
+    note($sformatf("sample reset pulses ahead of a REFILL request: %0d rounds", EARLY_REFILLS));
+  endtask
+
+  // Two short sample resets close together, the second starting up to
+  // NOTICE_ROUNDS sample cycles after the first ends, while writes and
+  // reads of LIB_DATA0 run back to back. Every access ends. A write that
+  // ends with ERROR is not seen by the read behind it, and one that ends
+  // OKAY is, unless a reset acts between them, when the read may find zero.
+  task automatic close_sample_resets();
+    logic [31:0] value;
+    logic [31:0] data;
+    real         pulse_start [2];
+    real         pulse_end   [2];
+    real         width       [2];
+    real         gap;
+    real         start;
+    string       moment;
+    bit          done;
+    bit          near;
+    int          writes;
+    int          refused;
+    int          cleared;
+
+    writes  = 0;
+    refused = 0;
+    cleared = 0;
+    for (int round = 0; round < NOTICE_ROUNDS; round++) begin
+      gap = (real'(round) + random_between(0.0, 1.0)) * sample_period;
+      foreach (width[index]) begin
+        width[index]       = random_between(PULSE_MIN_NS, NOTICE_PULSE_CYCLES * sample_period);
+        pulse_start[index] = -1.0;
+        pulse_end[index]   = -1.0;
+      end
+      done = 1'b0;
+      fork
+        begin
+          fabric_cycles(2);
+          #(random_between(0.0, FABRIC_PERIOD));
+          foreach (width[index]) begin
+            if (index > 0)
+              #(gap);
+            pulse_start[index] = $realtime;
+            sample_reset_pulse(width[index]);
+            pulse_end[index] = $realtime;
+          end
+          sample_cycles(RESET_REACH);
+          fabric_cycles(2 * RELEASE_EDGES);
+          done = 1'b1;
+        end
+        while (!done) begin
+          value = {1'b1, 31'(next_random())};
+          start = $realtime;
+          ahb_set(0, 1'b1, REG_LIB_DATA0, value);
+          ahb_set(1, 1'b0, REG_LIB_DATA0, '0);
+          ahb_run(2);
+          near = 1'b0;
+          foreach (width[index])
+            if (pulse_start[index] >= 0.0 && (pulse_end[index] < 0.0 ||
+                                              pulse_end[index] + RESET_REACH * sample_period > start))
+              near = 1'b1;
+          moment = $sformatf("write of %h and read of LIB_DATA0 with sample resets %0.3f ns apart, of %0.3f and %0.3f ns",
+                             value, gap, width[0], width[1]);
+          writes++;
+          if (transfer_result[0] == RESULT_ERROR)
+            refused++;
+          if (transfer_result[0] == RESULT_DROPPED || transfer_result[1] == RESULT_DROPPED)
+            fail($sformatf("%s: %s and %s", moment, result_name(transfer_result[0]), result_name(transfer_result[1])));
+          else if (transfer_result[1] == RESULT_OKAY && transfer_result[0] == RESULT_ERROR &&
+                   transfer_rdata[1] === value)
+            fail($sformatf("%s: the write ended with ERROR and the read found it", moment));
+          else if (transfer_result[1] == RESULT_OKAY && transfer_result[0] == RESULT_OKAY &&
+                   transfer_rdata[1] !== value && (near ? transfer_rdata[1] !== 32'h0 : 1'b1))
+            fail($sformatf("%s: the write ended OKAY and the read found %h", moment, transfer_rdata[1]));
+          if (transfer_result[1] == RESULT_OKAY && transfer_result[0] == RESULT_OKAY && transfer_rdata[1] === 32'h0)
+            cleared++;
+        end
+      join
+
+      // the bridge serves again
+      wait_bridge_idle();
+      value = {1'b0, 31'(next_random())};
+      ahb_write(REG_LIB_DATA0, value);
+      ahb_check(REG_LIB_DATA0, value);
+    end
+    note($sformatf("close sample reset pairs: %0d rounds, %0d writes, ERROR %0d, OKAY then reset %0d", NOTICE_ROUNDS,
+                   writes, refused, cleared));
   endtask
 
   task automatic procedure_sample_reset_phase();
@@ -3124,6 +3365,78 @@
     release_first_word();
   endtask
 
+  // Two short sample resets close together, with BRIDGE read in every
+  // fabric cycle. However short, each reset makes SAMPLE_RESET read 1, also
+  // when it comes just as the first one's notice ends. For the second reset
+  // only a 1 read NOTICE_LATE_NS or more after it starts counts, because the
+  // fabric side may still show the end of the first notice until then.
+  task automatic close_resets_notice();
+    real         pulse_start [2];
+    real         width       [2];
+    real         last_seen   [2];
+    real         gap;
+    real         read_time;
+    real         margin;
+    bit          done;
+
+    margin = 1000.0;
+    for (int round = 0; round < NOTICE_CHECKS; round++) begin
+      gap = (NOTICE_GAP_FIRST + round % NOTICE_GAP_SPAN + random_between(0.0, 1.0)) * sample_period;
+      foreach (width[index]) begin
+        pulse_start[index] = -1.0;
+        last_seen[index]   = -1.0;
+      end
+      width[0] = random_between(PULSE_MIN_NS, NOTICE_PULSE_CYCLES * sample_period);
+      width[1] = random_between(PULSE_MIN_NS, NOTICE_SECOND_NS);
+      for (int index = 0; index < NOTICE_READS; index++)
+        ahb_set(index, 1'b0, REG_BRIDGE, '0);
+      done = 1'b0;
+      fork
+        begin
+          fabric_cycles(2);
+          #(random_between(0.0, FABRIC_PERIOD));
+          foreach (width[index]) begin
+            if (index > 0)
+              #(gap);
+            pulse_start[index] = $realtime;
+            sample_reset_pulse(width[index]);
+          end
+          fabric_cycles(2 * NOTICE_READS);
+          done = 1'b1;
+        end
+        while (!done) begin
+          ahb_run(NOTICE_READS);
+          for (int index = 0; index < NOTICE_READS; index++) begin
+            if (transfer_result[index] != RESULT_OKAY || transfer_waits[index] != 0)
+              fail($sformatf("BRIDGE read %0d of a burst: %s after %0d wait states", index,
+                             result_name(transfer_result[index]), transfer_waits[index]));
+            read_time = $realtime - (NOTICE_READS - 1 - index) * FABRIC_PERIOD;
+            foreach (pulse_start[pulse])
+              if (transfer_rdata[index][0] === 1'b1 && pulse_start[pulse] >= 0.0 &&
+                  read_time >= pulse_start[pulse] + (pulse > 0 ? NOTICE_LATE_NS : 0.0))
+                last_seen[pulse] = read_time - pulse_start[pulse];
+          end
+        end
+      join
+
+      foreach (last_seen[pulse])
+        if (last_seen[pulse] < 0.0)
+          fail($sformatf("sample resets of %0.3f and %0.3f ns, %0.3f ns apart: SAMPLE_RESET never read 1 after reset %0d",
+                         width[0], width[1], gap, pulse + 1));
+      if (last_seen[1] >= 0.0 && last_seen[1] < margin)
+        margin = last_seen[1];
+      wait_bridge_idle();
+    end
+    note($sformatf("SAMPLE_RESET across close sample resets: %0d rounds, last 1 read at least %0.3f ns after the second",
+                   NOTICE_CHECKS, margin));
+  endtask
+
+  task automatic procedure_sample_reset_early();
+    refill_early_reset();
+    close_sample_resets();
+    close_resets_notice();
+  endtask
+
   // Back-to-back writes of LIB_DATA2 and LIB_DATA3, with rst_fabric_n
   // falling 1.0 to 1.5 fabric cycles into the first data phase. The master
   // is not reset: it sees HREADY rise, completes the LIB_DATA3 address
@@ -3262,6 +3575,387 @@
   endtask
 
   // ==========================================================================
+  // Procedure: short fabric resets
+  // ==========================================================================
+
+  // Write data that no transfer of these rounds writes: a valid TAP_SELECT
+  // of some streams, so that a TAP_SELECT served with it loads a set.
+  function automatic logic [31:0] stray_word();
+    return {20'h0, 4'(1 + next_random() % 15), 2'b0, 6'(next_random() % 48)};
+  endfunction
+
+  // A value whose upper half is neither zero nor all ones, so that it
+  // differs from every stray word and from its own upper-half inverse
+  function automatic logic [31:0] marked_word();
+    return {16'(1 + next_random() % 16'hFFFE), 16'(next_random())};
+  endfunction
+
+  task automatic hand_address(input logic write, input logic [9:0] address);
+    ahb_hsel   = 1'b1;
+    ahb_haddr  = address;
+    ahb_htrans = TRANS_NONSEQ;
+    ahb_hwrite = write;
+    ahb_hsize  = SIZE_WORD;
+  endtask
+
+  // Drives an address phase from the next falling edge and returns at the
+  // rising edge that completes it.
+  task automatic hand_address_phase(input logic write, input logic [9:0] address, input string moment);
+    @(negedge clk_fabric);
+    hand_address(write, address);
+    #(SETTLE);
+    if (ahb_hready !== 1'b1)
+      fail($sformatf("%s: HREADY %b for the first address phase", moment, ahb_hready));
+    @(posedge clk_fabric);
+  endtask
+
+  // A master in reset: IDLE, with other write data from every falling edge
+  task automatic stray_bus(input int cycles);
+    ahb_bus_idle();
+    ahb_hwdata = stray_word();
+    repeat (cycles) begin
+      @(negedge clk_fabric);
+      ahb_hwdata = stray_word();
+    end
+  endtask
+
+  // The data phase of a transfer whose address phase completed at the last
+  // rising edge, driven from the next falling edge until HREADY is high
+  task automatic hand_data_phase(input logic [31:0] data, output int result, output int waits);
+    result = RESULT_DROPPED;
+    waits  = 0;
+    @(negedge clk_fabric);
+    ahb_bus_idle();
+    ahb_hwdata = data;
+    forever begin
+      #(SETTLE);
+      if (ahb_hready === 1'b1) begin
+        result = (ahb_hresp === 1'b1) ? RESULT_ERROR : RESULT_OKAY;
+        return;
+      end
+      waits++;
+      if (waits > AHB_WAIT_LIMIT) begin
+        fail($sformatf("no response after %0d wait states", waits));
+        return;
+      end
+      @(negedge clk_fabric);
+    end
+  endtask
+
+  // With no transfer to serve, HREADYOUT is low from the release of
+  // rst_fabric_n until the logic leaves reset at the fourth rising edge,
+  // and high from the first cycle after it.
+  task automatic release_ready_check(input string moment);
+    @(posedge rst_fabric_n);
+    for (int edge_count = 1; edge_count <= RELEASE_EDGES + 2; edge_count++) begin
+      @(posedge clk_fabric);
+      @(negedge clk_fabric);
+      #(SETTLE);
+      if (edge_count < RELEASE_EDGES && ahb_hreadyout !== 1'b0)
+        fail($sformatf("%s: hreadyout %b after edge %0d from the release", moment, ahb_hreadyout, edge_count));
+      if (edge_count >= RELEASE_EDGES && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
+        fail($sformatf("%s: hreadyout %b hresp %b after edge %0d from the release, with no transfer to serve",
+                       moment, ahb_hreadyout, ahb_hresp, edge_count));
+    end
+  endtask
+
+  task automatic library_data_set(output logic [31:0] values [4]);
+    for (int index = 0; index < 4; index++) begin
+      values[index] = marked_word();
+      ahb_write(REG_LIB_DATA0 + 10'(4 * index), values[index]);
+    end
+  endtask
+
+  task automatic library_data_check(input logic [31:0] values [4], input int skip, input string moment);
+    logic [31:0] data;
+    for (int index = 0; index < 4; index++) begin
+      if (index == skip)
+        continue;
+      ahb_read(REG_LIB_DATA0 + 10'(4 * index), data);
+      if (data !== values[index])
+        fail($sformatf("%s: LIB_DATA%0d is %h, expected %h unchanged", moment, index, data, values[index]));
+    end
+  endtask
+
+  // A write of LIB_DATA1 met by a pulse of rst_fabric_n shorter than a
+  // cycle, in data-phase cycle 0, 1 or 2, that no rising edge sees. The
+  // master shares the reset: it drops the write when the port falls and
+  // then drives IDLE and stray write data. A pulse in cycle 0 falls before
+  // the slave takes the write data, so the write is not done. A later one
+  // finds the data taken, and the write is done whole or not at all.
+  task automatic short_reset_writes();
+    logic [31:0] values [4];
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic [31:0] data;
+    real         offset;
+    real         width;
+    string       moment;
+    bit          fallen;
+    bit          open;
+    int          cycle;
+    int          kept;
+    int          written;
+    int          closed;
+
+    library_data_set(values);
+    kept    = 0;
+    written = 0;
+    closed  = 0;
+    for (int round = 0; round < SHORT_ROUNDS; round++) begin
+      cycle  = round % SHORT_CYCLES;
+      width  = random_between(PULSE_MIN_NS, SHORT_PULSE_MAX_NS);
+      offset = random_between(EDGE_CLEARANCE, FABRIC_PERIOD - EDGE_CLEARANCE - width);
+      previous = marked_word();
+      value  = {~previous[31:16], previous[15:0]};
+      moment = $sformatf("LIB_DATA1 write %h over %h, rst_fabric_n low for %0.3f ns from %0.3f ns into data-phase cycle %0d",
+                         value, previous, width, offset, cycle);
+      ahb_write(REG_LIB_DATA0 + 10'h4, previous);
+      wait_bridge_idle();
+
+      fallen = 1'b0;
+      open   = 1'b0;
+      hand_address_phase(1'b1, REG_LIB_DATA0 + 10'h4, moment);
+      fork
+        begin
+          @(negedge clk_fabric);
+          if (!fallen) begin
+            ahb_bus_idle();
+            ahb_hwdata = value;
+          end
+          wait (fallen);
+          stray_bus(STRAY_CYCLES);
+        end
+        begin
+          repeat (cycle) @(posedge clk_fabric);
+          #(offset);
+          open         = (ahb_hreadyout === 1'b0);
+          fallen       = 1'b1;
+          rst_fabric_n = 1'b0;
+          ahb_bus_idle();
+          ahb_hwdata   = stray_word();
+          #(width);
+          rst_fabric_n = 1'b1;
+        end
+        release_ready_check(moment);
+      join
+
+      wait_bridge_idle();
+      ahb_read(REG_LIB_DATA0 + 10'h4, data);
+      if (!open)
+        closed++;
+      if (data === previous)
+        kept++;
+      else if (data === value && cycle > 0)
+        written++;
+      else
+        fail($sformatf("%s: LIB_DATA1 reads %h", moment, data));
+      values[1] = data;
+      library_data_check(values, 1, moment);
+      guard_check();
+    end
+    note($sformatf("short fabric resets across a LIB_DATA1 write: %0d rounds, not written %0d, written %0d, %s %0d",
+                   SHORT_ROUNDS, kept, written, "write already ended", closed));
+  endtask
+
+  // A master whose reset acts at its next rising edge. Its address phase,
+  // a write of LIB_DATA0 or of TAP_SELECT, is on the bus at edge e, and
+  // rst_fabric_n falls shortly before e and rises before the edge after it.
+  // The slave is idle at e, or serves a write of LIB_DATA1 that completed
+  // its address phase one to three edges before e. Since the port is low
+  // at e, the write at e is not done; the master then drives IDLE and
+  // stray write data. The write of LIB_DATA1 is done whole or not at all.
+  task automatic edge_reset_writes();
+    logic [31:0] values [4];
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] flags;
+    logic [9:0]  target;
+    real         lead;
+    real         trail;
+    string       moment;
+    string       name;
+    bit          behind;
+    bit          select;
+    int          cycle;
+    int          written;
+
+    written = 0;
+    for (int round = 0; round < EDGE_ROUNDS; round++) begin
+      behind = round % 2 == 1;
+      select = (round / 2) % 2 == 1;
+      cycle  = 1 + (round / 4) % EDGE_CYCLES;
+      target = select ? REG_TAP_SELECT : REG_LIB_DATA0;
+      name   = "LIB_DATA0";
+      if (select)
+        name = "TAP_SELECT";
+      lead   = random_between(MASTER_DELAY, EDGE_LEAD_MAX_NS);
+      trail  = random_between(MASTER_DELAY + PULSE_MIN_NS, SHORT_PULSE_MAX_NS - lead);
+      moment = $sformatf("%s write, rst_fabric_n low from %0.3f ns before to %0.3f ns after the edge of its address phase",
+                         name, lead, trail);
+      if (behind)
+        moment = $sformatf("%s, data-phase edge %0d of a LIB_DATA1 write", moment, cycle);
+
+      // a stream left busy by a load is cleared by a sample reset, which
+      // also clears the registers set here
+      if (select) begin
+        streams_idle();
+        guard_set();
+      end
+      library_data_set(values);
+      previous = values[1];
+      value    = {~previous[31:16], previous[15:0]};
+      wait_bridge_idle();
+
+      if (behind)
+        hand_address_phase(1'b1, REG_LIB_DATA0 + 10'h4, moment);
+      fork
+        begin
+          @(negedge clk_fabric);
+          if (behind)
+            ahb_hwdata = value;
+          hand_address(1'b1, target);
+          #(SETTLE);
+          if (ahb_hready !== !behind)
+            fail($sformatf("%s: HREADY %b ahead of the edge", moment, ahb_hready));
+          for (int step = 2; behind && step <= cycle; step++) begin
+            @(negedge clk_fabric);
+            #(SETTLE);
+            if (ahb_hready !== 1'b0)
+              fail($sformatf("%s: bridged write ended after %0d cycles", moment, step));
+          end
+          #(FABRIC_PERIOD / 2.0 - SETTLE - lead);
+          rst_fabric_n = 1'b0;
+          @(posedge clk_fabric);
+          #(MASTER_DELAY);
+          ahb_bus_idle();
+          ahb_hwdata = stray_word();
+          #(trail - MASTER_DELAY);
+          rst_fabric_n = 1'b1;
+          stray_bus(STRAY_CYCLES);
+        end
+        release_ready_check(moment);
+      join
+
+      wait_bridge_idle();
+      ahb_read(REG_LIB_DATA0 + 10'h4, data);
+      if (data === value && behind)
+        written++;
+      else if (data !== previous)
+        fail($sformatf("%s: LIB_DATA1 reads %h, expected %h", moment, data, previous));
+      values[1] = data;
+      library_data_check(values, 1, moment);
+      ahb_read(REG_STATUS, data);
+      ahb_read(REG_IRQ_STATUS, flags);
+      if (data[15:8] !== 8'h00 || flags !== 32'h0)
+        fail($sformatf("%s: STATUS %h and IRQ_STATUS %h, expected no load and no refusal", moment, data, flags));
+      if (flags !== 32'h0)
+        ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+      guard_check();
+    end
+    note($sformatf("short fabric resets at the edge of an address phase: %0d rounds, LIB_DATA1 write done %0d",
+                   EDGE_ROUNDS, written));
+  endtask
+
+  // A write of LIB_DATA3 met by a pulse of rst_fabric_n shorter than a
+  // cycle in data-phase cycle 0 or 1, which resets the master and the
+  // interconnect. In the first cycle after the release the master presents
+  // a write of LIB_DATA2, whose address phase completes at the next rising
+  // edge with the interconnect's HREADY. That write is served.
+  task automatic present_after_short_reset();
+    logic [31:0] previous_high;
+    logic [31:0] value_high;
+    logic [31:0] previous_low;
+    logic [31:0] value_low;
+    logic [31:0] data;
+    real         offset;
+    real         width;
+    string       moment;
+    bit          fallen;
+    int          cycle;
+    int          result;
+    int          waits;
+    int          written;
+
+    bus_mux   = 1'b1;
+    bus_reset = 1'b1;
+    written   = 0;
+    for (int round = 0; round < PRESENT_ROUNDS; round++) begin
+      cycle       = round % PRESENT_CYCLES;
+      width       = random_between(PULSE_MIN_NS, SHORT_PULSE_MAX_NS);
+      offset      = random_between(EDGE_CLEARANCE, FABRIC_PERIOD - 3.0 * EDGE_CLEARANCE - width);
+      previous_high = marked_word();
+      value_high  = {~previous_high[31:16], previous_high[15:0]};
+      previous_low  = marked_word();
+      value_low   = {~previous_low[31:16], previous_low[15:0]};
+      moment      = $sformatf("LIB_DATA2 write %h after rst_fabric_n low for %0.3f ns from %0.3f ns %s %0d",
+                              value_low, width, offset, "into data-phase cycle", cycle);
+      ahb_write(REG_LIB_DATA0 + 10'hC, previous_high);
+      ahb_write(REG_LIB_DATA0 + 10'h8, previous_low);
+      wait_bridge_idle();
+
+      fallen = 1'b0;
+      result = RESULT_DROPPED;
+      hand_address_phase(1'b1, REG_LIB_DATA0 + 10'hC, moment);
+      fork
+        begin
+          @(negedge clk_fabric);
+          if (!fallen) begin
+            ahb_bus_idle();
+            ahb_hwdata = value_high;
+          end
+        end
+        begin
+          repeat (cycle) @(posedge clk_fabric);
+          #(offset);
+          fallen       = 1'b1;
+          rst_fabric_n = 1'b0;
+          ahb_bus_idle();
+          ahb_hwdata   = stray_word();
+          #(width);
+          rst_fabric_n = 1'b1;
+          hand_address(1'b1, REG_LIB_DATA0 + 10'h8);
+          #(FABRIC_PERIOD - offset - width - EDGE_CLEARANCE);
+          if (ahb_hready !== 1'b1)
+            fail($sformatf("%s: HREADY %b at the first edge after the release", moment, ahb_hready));
+          @(posedge clk_fabric);
+          hand_data_phase(value_low, result, waits);
+          ahb_bus_idle();
+        end
+      join
+
+      if (result != RESULT_OKAY)
+        fail($sformatf("%s: %s after %0d wait states, expected OKAY", moment, result_name(result), waits));
+      wait_bridge_idle();
+      ahb_read(REG_LIB_DATA0 + 10'h8, data);
+      if (data !== value_low)
+        fail($sformatf("%s: LIB_DATA2 reads %h, expected %h (previous %h)", moment, data, value_low, previous_low));
+      ahb_read(REG_LIB_DATA0 + 10'hC, data);
+      if (data === value_high && cycle > 0)
+        written++;
+      else if (data !== previous_high)
+        fail($sformatf("%s: LIB_DATA3 reads %h, written %h over %h", moment, data, value_high, previous_high));
+      guard_check();
+    end
+    bus_reset = 1'b0;
+    note($sformatf("transfers presented right after a short fabric reset: %0d rounds, earlier write done %0d",
+                   PRESENT_ROUNDS, written));
+  endtask
+
+  task automatic procedure_fabric_reset_short(input string name);
+    idle_check = 1'b0;
+    guard_set();
+    case (name)
+      "fabric_reset_short": short_reset_writes();
+      "fabric_reset_edge":  edge_reset_writes();
+      default:              present_after_short_reset();
+    endcase
+    guard_clear();
+    idle_check = 1'b1;
+  endtask
+
+  // ==========================================================================
   // Procedure: last sweep pass
   // ==========================================================================
 
@@ -3535,6 +4229,7 @@
     seed_random(name);
     initial_reset();
     bus_mux          = 1'b0;
+    bus_reset        = 1'b0;
     procedure_name   = name;
     procedure_errors = 0;
     note($sformatf("procedure %s: sample period %0.4f ns", name, sample_period));
@@ -3544,6 +4239,11 @@
       "library_reset_phase":   procedure_library_reset_phase();
       "fabric_reset_window":   procedure_fabric_reset_window();
       "fabric_reset_pipeline": procedure_fabric_reset_pipeline();
+      "fabric_reset_short",
+      "fabric_reset_edge",
+      "fabric_reset_present":  procedure_fabric_reset_short(name);
+      "library_command_early": library_command_early_reset();
+      "sample_reset_early":    procedure_sample_reset_early();
       "sweep_last_pass":       procedure_sweep_last_pass();
       default:                 fail($sformatf("no procedure %s", name));
     endcase
@@ -3552,9 +4252,12 @@
       note($sformatf("procedure %s: %0d errors, the first %0d shown", name, procedure_errors, ERROR_LIMIT));
     procedure_name = "";
     bus_mux        = 1'b0;
+    bus_reset      = 1'b0;
   endtask
 
   initial begin
+    string procedures [$];
+
     errors         = 0;
     procedure_name = "";
     test_name      = "workload";
@@ -3580,19 +4283,18 @@
                    row_count, library_count, window_count, sample_period));
     run_plan();
 
+    // One call site only, because the simulator inlines every procedure at
+    // each call of procedure_after_plan, and its build time grows fast with it.
     case (test_name)
-      "library":
-        procedure_after_plan("library_reset_phase");
-      "resets":
-        procedure_after_plan("sample_reset_phase");
-      "reset_edges": begin
-        procedure_after_plan("fabric_reset_window");
-        procedure_after_plan("fabric_reset_pipeline");
-      end
-      "skip_sweep":
-        procedure_after_plan("sweep_last_pass");
-      default: ;
+      "library":     procedures = '{"library_reset_phase", "library_command_early"};
+      "resets":      procedures = '{"sample_reset_phase", "sample_reset_early"};
+      "reset_edges": procedures = '{"fabric_reset_window", "fabric_reset_pipeline", "fabric_reset_short",
+                                    "fabric_reset_edge", "fabric_reset_present"};
+      "skip_sweep":  procedures = '{"sweep_last_pass"};
+      default:       procedures = '{};
     endcase
+    foreach (procedures[index])
+      procedure_after_plan(procedures[index]);
     wait (traffic_done);
     sample_cycles(4);
     finish_bench();
