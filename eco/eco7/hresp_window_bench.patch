# ============================================================================
# hresp_window_bench.patch : bench checks of HRESP across fabric resets
# ============================================================================

--- a/tb/rishi_cdeq_tb.sv
+++ b/tb/rishi_cdeq_tb.sv
@@ -96,11 +96,12 @@
   localparam int  STATUS_SWEEP_BUSY  = 1;
 
   // ------------------------------------------------------------ AHB
-  localparam logic [1:0] TRANS_IDLE   = 2'b00;
-  localparam logic [1:0] TRANS_BUSY   = 2'b01;
-  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
-  localparam logic [1:0] TRANS_SEQ    = 2'b11;
-  localparam logic [2:0] SIZE_WORD    = 3'b010;
+  localparam logic [1:0] TRANS_IDLE    = 2'b00;
+  localparam logic [1:0] TRANS_BUSY    = 2'b01;
+  localparam logic [1:0] TRANS_NONSEQ  = 2'b10;
+  localparam logic [1:0] TRANS_SEQ     = 2'b11;
+  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
+  localparam logic [2:0] SIZE_WORD     = 3'b010;
 
   localparam int  RESULT_OKAY     = 0;
   localparam int  RESULT_ERROR    = 1;
@@ -232,6 +233,33 @@
   localparam int  NOTICE_READS        = 16;
   localparam real NOTICE_LATE_NS      = 5.0;
 
+  // ------------------------------------------------------------ ERRORs across short fabric resets
+  // Each kind of fabric-side ERROR gets ERROR_KIND_ROUNDS transfers. The
+  // address phase completes at the last edge with rst_fabric_n low, at the
+  // first or second edge after the release, or at the edge before the
+  // fall, which then cuts the ERROR's first or second cycle. Pulses last
+  // up to ERROR_PULSE_CYCLES fabric cycles. The response is sampled
+  // TRACE_LEAD before every rising edge until TRACE_EDGES edges after the
+  // release. A transfer served after the reset shows its ERROR at edges
+  // ERROR_EDGE and ERROR_EDGE + 1 after the release.
+  localparam int  ERROR_KIND_ROUNDS   = 48;
+  localparam real ERROR_PULSE_CYCLES  = 1.5;
+  localparam int  ERROR_EDGE          = RELEASE_EDGES + 2;
+  localparam int  TRACE_EDGES         = ERROR_EDGE + 2;
+  localparam int  TRACE_MAX           = 16;
+  localparam real TRACE_LEAD          = 0.02;
+
+  localparam int  KIND_ID_WRITE       = 0;
+  localparam int  KIND_UNMAPPED       = 1;
+  localparam int  KIND_HALFWORD       = 2;
+  localparam int  KIND_SAMPLE_RESET   = 3;
+  localparam int  ERROR_KINDS         = 4;
+
+  localparam int  PLACE_LOW           = 0;
+  localparam int  PLACE_UNDER_WAY     = 3;
+  localparam int  ERROR_PLACES        = 4;
+  localparam int  PULSE_SPANS         = 3;
+
   // ------------------------------------------------------------ reporting
   localparam int  ERROR_LIMIT         = 20;
 
@@ -3590,12 +3618,12 @@
     return {16'(1 + next_random() % 16'hFFFE), 16'(next_random())};
   endfunction
 
-  task automatic hand_address(input logic write, input logic [9:0] address);
+  task automatic hand_address(input logic write, input logic [9:0] address, input logic [2:0] size = SIZE_WORD);
     ahb_hsel   = 1'b1;
     ahb_haddr  = address;
     ahb_htrans = TRANS_NONSEQ;
     ahb_hwrite = write;
-    ahb_hsize  = SIZE_WORD;
+    ahb_hsize  = size;
   endtask
 
   // Drives an address phase from the next falling edge and returns at the
@@ -3956,6 +3984,349 @@
   endtask
 
   // ==========================================================================
+  // Procedure: ERRORs across short fabric resets
+  // ==========================================================================
+
+  function automatic string error_kind_name(input int kind);
+    case (kind)
+      KIND_ID_WRITE: return "write of ID";
+      KIND_UNMAPPED: return "unmapped access";
+      KIND_HALFWORD: return "halfword access";
+      default:       return "sample-domain access with SAMPLE_RESET at 1";
+    endcase
+  endfunction
+
+  function automatic string error_place_name(input int place);
+    case (place)
+      PLACE_LOW:       return "the last edge with rst_fabric_n low";
+      PLACE_UNDER_WAY: return "the edge before the fall";
+      default:         return $sformatf("edge r%0d", place);
+    endcase
+  endfunction
+
+  task automatic error_transfer(input int kind, output logic write, output logic [9:0] address,
+                                output logic [2:0] size);
+    write = next_random() % 2 == 1;
+    size  = SIZE_WORD;
+    case (kind)
+      KIND_ID_WRITE: begin
+        write   = 1'b1;
+        address = REG_ID;
+      end
+      KIND_UNMAPPED: begin
+        if (next_random() % 2 == 1)
+          address = 10'h008 + 10'(4 * (next_random() % 62));
+        else
+          address = 10'h200 + 10'(4 * (next_random() % 128));
+      end
+      KIND_HALFWORD: begin
+        size    = SIZE_HALFWORD;
+        address = (next_random() % 2 == 1) ? REG_ID : REG_CTRL + 10'(4 * (next_random() % 16));
+      end
+      default:
+        address = REG_CTRL + 10'(4 * (next_random() % 10));
+    endcase
+  endtask
+
+  // A transfer of the given kind, met by a pulse of rst_fabric_n that span
+  // rising edges see. At PLACE_LOW the master's reset acts only at its
+  // next edge, so the transfer that it drove before the fall completes at
+  // that edge, the last with the port low. At places 1 and 2 the master
+  // presents the transfer at the release or after r1. At PLACE_UNDER_WAY
+  // it completes at the edge before the fall, which comes in the ERROR's
+  // first or second cycle (cut). HRESP must be low from the fall until the
+  // logic leaves reset at r4. A transfer served after the reset, from r1
+  // or r2, shows its ERROR at r6 and r7; after any other the slave is
+  // ready with OKAY from r5.
+  task automatic error_across_reset(input int kind, input int place, input int span, input int cut,
+                                    output int taken_place, output int low_edges, output int cut_cycle);
+    logic       write;
+    logic [9:0] address;
+    logic [2:0] size;
+    logic       port     [TRACE_MAX];
+    logic       ready    [TRACE_MAX];
+    logic       response [TRACE_MAX];
+    bit         taken    [TRACE_MAX];
+    int         released [TRACE_MAX];
+    logic       fall_ready;
+    logic       fall_response;
+    logic       expect_ready;
+    logic       expect_response;
+    real        fall;
+    real        rise;
+    real        lead;
+    real        trail;
+    real        limit;
+    real        width;
+    string      moment;
+    string      label;
+    string      seen;
+    string      expected;
+    bit         fallen;
+    bit         served;
+    bit         wrong;
+    int         count;
+    int         after;
+    int         takes;
+    int         result;
+    int         waits;
+
+    error_transfer(kind, write, address, size);
+
+    // pulse timing from the start edge
+    if (place == PLACE_LOW) begin
+      lead  = random_between(MASTER_DELAY, FABRIC_PERIOD - EDGE_CLEARANCE);
+      limit = ERROR_PULSE_CYCLES * FABRIC_PERIOD - lead;
+      if (limit > FABRIC_PERIOD - EDGE_CLEARANCE)
+        limit = FABRIC_PERIOD - EDGE_CLEARANCE;
+      trail = random_between(MASTER_DELAY, limit);
+      fall  = FABRIC_PERIOD - lead;
+      width = lead + trail;
+    end else begin
+      case (span)
+        0: begin
+          fall = random_between(EDGE_CLEARANCE, FABRIC_PERIOD - EDGE_CLEARANCE - PULSE_MIN_NS);
+          rise = random_between(fall + PULSE_MIN_NS, FABRIC_PERIOD - EDGE_CLEARANCE);
+        end
+        1: begin
+          fall  = random_between(EDGE_CLEARANCE, FABRIC_PERIOD - EDGE_CLEARANCE);
+          limit = fall + (ERROR_PULSE_CYCLES - 1.0) * FABRIC_PERIOD;
+          if (limit > FABRIC_PERIOD - EDGE_CLEARANCE)
+            limit = FABRIC_PERIOD - EDGE_CLEARANCE;
+          rise  = random_between(EDGE_CLEARANCE, limit);
+        end
+        default: begin
+          fall = random_between((2.0 - ERROR_PULSE_CYCLES) * FABRIC_PERIOD + EDGE_CLEARANCE,
+                                FABRIC_PERIOD - EDGE_CLEARANCE);
+          rise = random_between(EDGE_CLEARANCE, fall - (2.0 - ERROR_PULSE_CYCLES) * FABRIC_PERIOD);
+        end
+      endcase
+      width = real'(span) * FABRIC_PERIOD + rise - fall;
+      if (place == PLACE_UNDER_WAY)
+        fall = fall + real'(cut) * FABRIC_PERIOD;
+    end
+    moment = $sformatf("%s (%s of %h, hsize %0d) at %s, rst_fabric_n low for %0.3f ns from %0.3f ns after an edge",
+                       error_kind_name(kind), write ? "write" : "read", address, size, error_place_name(place),
+                       width, fall - FABRIC_PERIOD * $floor(fall / FABRIC_PERIOD));
+    if (place == PLACE_UNDER_WAY)
+      moment = $sformatf("%s, in ERROR cycle %0d", moment, cut);
+
+    fallen        = 1'b0;
+    fall_ready    = 1'bx;
+    fall_response = 1'bx;
+    result        = RESULT_DROPPED;
+    waits         = 0;
+    count         = 0;
+    @(posedge clk_fabric);
+    fork
+      // master and reset port
+      begin
+        case (place)
+          PLACE_LOW: begin
+            fork
+              begin
+                @(negedge clk_fabric);
+                hand_address(write, address, size);
+              end
+              begin
+                #(fall);
+                rst_fabric_n = 1'b0;
+              end
+            join
+            @(posedge clk_fabric);
+            #(MASTER_DELAY);
+            ahb_bus_idle();
+            ahb_hwdata = stray_word();
+            #(trail - MASTER_DELAY);
+            rst_fabric_n = 1'b1;
+          end
+          PLACE_UNDER_WAY: begin
+            fork
+              begin
+                @(negedge clk_fabric);
+                hand_address(write, address, size);
+                @(negedge clk_fabric);
+                ahb_bus_idle();
+                ahb_hwdata = stray_word();
+              end
+              begin
+                #(fall);
+                rst_fabric_n = 1'b0;
+                #(width);
+                rst_fabric_n = 1'b1;
+              end
+            join
+          end
+          default: begin
+            #(fall);
+            rst_fabric_n = 1'b0;
+            ahb_hwdata   = stray_word();
+            #(width);
+            rst_fabric_n = 1'b1;
+            if (place == 2) begin
+              @(posedge clk_fabric);
+              @(negedge clk_fabric);
+            end
+            hand_address(write, address, size);
+            @(posedge clk_fabric);
+            hand_data_phase(next_random(), result, waits);
+            ahb_bus_idle();
+          end
+        endcase
+      end
+
+      // response just after the fall
+      begin
+        @(negedge rst_fabric_n);
+        fallen = 1'b1;
+        #(TRACE_LEAD);
+        fall_ready    = ahb_hreadyout;
+        fall_response = ahb_hresp;
+      end
+
+      // response before each edge
+      begin
+        after = 0;
+        while (after < TRACE_EDGES && count < TRACE_MAX) begin
+          @(negedge clk_fabric);
+          #(FABRIC_PERIOD / 2.0 - TRACE_LEAD);
+          if (fallen && rst_fabric_n === 1'b1)
+            after++;
+          port[count]     = rst_fabric_n;
+          ready[count]    = ahb_hreadyout;
+          response[count] = ahb_hresp;
+          taken[count]    = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1;
+          released[count] = after;
+          count++;
+        end
+      end
+    join
+
+    // expected response
+    served      = place == 1 || place == 2;
+    low_edges   = 0;
+    takes       = 0;
+    taken_place = -1;
+    cut_cycle   = 0;
+    wrong       = fall_ready !== 1'b1 || fall_response !== 1'b0;
+    seen        = $sformatf(" fall %b/%b", fall_ready, fall_response);
+    expected    = " fall 1/0";
+    for (int index = 0; index < count; index++) begin
+      expect_ready    = 1'b1;
+      expect_response = 1'b0;
+      if (port[index] === 1'b0) begin
+        low_edges++;
+        label = "low";
+      end else if (released[index] == 0) begin
+        label = "before";
+        if (place == PLACE_UNDER_WAY && index == 1) begin
+          expect_ready    = 1'b0;
+          expect_response = 1'b1;
+        end
+      end else begin
+        label           = $sformatf("r%0d", released[index]);
+        expect_ready    = released[index] > RELEASE_EDGES && !(served && released[index] <= ERROR_EDGE);
+        expect_response = served && released[index] >= ERROR_EDGE && released[index] <= ERROR_EDGE + 1;
+      end
+      if (ready[index] !== expect_ready || response[index] !== expect_response)
+        wrong = 1'b1;
+      seen     = {seen, $sformatf(" %s %b/%b", label, ready[index], response[index])};
+      expected = {expected, $sformatf(" %s %b/%b", label, expect_ready, expect_response)};
+
+      // where the address phase completed
+      if (taken[index]) begin
+        takes++;
+        if (port[index] === 1'b0 && index + 1 < count && port[index + 1] === 1'b1)
+          taken_place = PLACE_LOW;
+        else if (port[index] === 1'b1 && released[index] > 0)
+          taken_place = released[index];
+        else if (port[index] === 1'b1 && index + 1 < count) begin
+          taken_place = PLACE_UNDER_WAY;
+          cut_cycle   = (port[index + 1] === 1'b0 || released[index + 1] > 0) ? 1 : 2;
+        end
+      end
+    end
+
+    if (wrong)
+      fail($sformatf("%s: hreadyout/hresp%s, expected%s", moment, seen, expected));
+    if (takes != 1 || taken_place != place || (place == PLACE_UNDER_WAY && cut_cycle != cut))
+      fail($sformatf("%s: %0d address phases, the last at place %0d, %0d edges with the port low", moment, takes,
+                     taken_place, low_edges));
+    if (served && (result != RESULT_ERROR || waits != ERROR_EDGE - place))
+      fail($sformatf("%s: %s after %0d wait states, expected ERROR after %0d", moment, result_name(result), waits,
+                     ERROR_EDGE - place));
+  endtask
+
+  // Every kind of fabric-side ERROR met by short pulses of rst_fabric_n,
+  // which reset the master and the interconnect. The sample reset is held
+  // through the rounds of the sample-domain kind.
+  task automatic procedure_fabric_reset_error();
+    int hits  [ERROR_KINDS][ERROR_PLACES];
+    int spans [ERROR_PLACES][PULSE_SPANS];
+    int cuts  [2];
+    int kind;
+    int place;
+    int span;
+    int cut;
+    int taken_place;
+    int low_edges;
+    int cut_cycle;
+
+    foreach (hits[kind_index, place_index])
+      hits[kind_index][place_index] = 0;
+    foreach (spans[place_index, span_index])
+      spans[place_index][span_index] = 0;
+    cuts[0] = 0;
+    cuts[1] = 0;
+    bus_mux    = 1'b1;
+    bus_reset  = 1'b1;
+    idle_check = 1'b0;
+    for (int round = 0; round < ERROR_KINDS * ERROR_KIND_ROUNDS; round++) begin
+      kind  = round / ERROR_KIND_ROUNDS;
+      place = round % ERROR_PLACES;
+      span  = (place == PLACE_LOW) ? 1 : (round / ERROR_PLACES) % PULSE_SPANS;
+      cut   = 1 + (round / (ERROR_PLACES * PULSE_SPANS)) % 2;
+      if (kind == KIND_SAMPLE_RESET && round % ERROR_KIND_ROUNDS == 0) begin
+        sample_reset_set(1'b1);
+        ahb_poll(REG_BRIDGE, 32'h1, 32'h1);
+      end
+      error_across_reset(kind, place, span, cut, taken_place, low_edges, cut_cycle);
+      if (taken_place >= 0 && taken_place < ERROR_PLACES) begin
+        hits[kind][taken_place]++;
+        if (low_edges < PULSE_SPANS)
+          spans[taken_place][low_edges]++;
+      end
+      if (cut_cycle > 0)
+        cuts[cut_cycle - 1]++;
+      ahb_check(REG_ID, ID_VALUE);
+    end
+    sample_reset_set(1'b0);
+    sample_reset_settle();
+    bus_reset  = 1'b0;
+    idle_check = 1'b1;
+
+    // rounds of each kind
+    for (kind = 0; kind < ERROR_KINDS; kind++) begin
+      note($sformatf("ERROR across a short fabric reset, %s: %0d at the last low edge, %0d at r1, %0d at r2, %s %0d",
+                     error_kind_name(kind), hits[kind][PLACE_LOW], hits[kind][1], hits[kind][2],
+                     "under way at the fall", hits[kind][PLACE_UNDER_WAY]));
+      for (place = 0; place < ERROR_PLACES; place++)
+        if (hits[kind][place] == 0)
+          fail($sformatf("no %s with its address phase at %s", error_kind_name(kind), error_place_name(place)));
+    end
+    for (place = 1; place < ERROR_PLACES; place++) begin
+      note($sformatf("pulses over 0, 1 and 2 edges with the address phase at %s: %0d, %0d, %0d",
+                     error_place_name(place), spans[place][0], spans[place][1], spans[place][2]));
+      for (span = 0; span < PULSE_SPANS; span++)
+        if (spans[place][span] == 0)
+          fail($sformatf("no pulse over %0d edges with the address phase at %s", span, error_place_name(place)));
+    end
+    note($sformatf("ERRORs cut by the fall in their first cycle %0d, in their second %0d", cuts[0], cuts[1]));
+    if (cuts[0] == 0 || cuts[1] == 0)
+      fail("the fall did not cut an ERROR in each of its cycles");
+  endtask
+
+  // ==========================================================================
   // Procedure: last sweep pass
   // ==========================================================================
 
@@ -4244,6 +4615,7 @@
       "fabric_reset_present":  procedure_fabric_reset_short(name);
       "library_command_early": library_command_early_reset();
       "sample_reset_early":    procedure_sample_reset_early();
+      "fabric_reset_error":    procedure_fabric_reset_error();
       "sweep_last_pass":       procedure_sweep_last_pass();
       default:                 fail($sformatf("no procedure %s", name));
     endcase
@@ -4289,7 +4661,7 @@
       "library":     procedures = '{"library_reset_phase", "library_command_early"};
       "resets":      procedures = '{"sample_reset_phase", "sample_reset_early"};
       "reset_edges": procedures = '{"fabric_reset_window", "fabric_reset_pipeline", "fabric_reset_short",
-                                    "fabric_reset_edge", "fabric_reset_present"};
+                                    "fabric_reset_edge", "fabric_reset_present", "fabric_reset_error"};
       "skip_sweep":  procedures = '{"sweep_last_pass"};
       default:       procedures = '{};
     endcase
