--- a/rtl/cdeq_ahb_regs.sv
+++ b/rtl/cdeq_ahb_regs.sv
@@ -17,7 +17,7 @@
   input  logic        ahb_hready,
   output logic        ahb_hreadyout,
   output logic [31:0] ahb_hrdata,
-  output logic        ahb_hresp,
+  output logic        ahb_hresp_out,
 
   output logic        bridge_start,
   output logic [5:0]  bridge_address,
@@ -45,6 +45,7 @@
   ahb_state_t  state_next;
   logic        hreadyout_q;
   logic        hreadyout_next;
+  logic        ahb_hresp;
   logic        hresp_next;
   logic [31:0] hrdata_next;
 
@@ -232,7 +233,7 @@
     end
   end
 
-  // ------------------------------------------------------------ ready
+  // ------------------------------------------------------------ ready and response
   // HREADYOUT is high while the reset port is asserted, as AHB-Lite asks,
   // and low from its release until the domain reset ends, so a transfer
   // presented in that window waits, and then until the held transfer is
@@ -241,4 +242,11 @@
   // reset it causes has ended.
   assign ahb_hreadyout = !reset_port_n || (release_n && reset_n && hreadyout_q);
 
+  // HRESP is held low over the same span, from the fall of the port until
+  // the domain reset ends. The state machine runs on until the domain
+  // reset reaches it, two or three edges after the fall, and an ERROR that
+  // it begins then is cut off by that reset, so none of it may show. The
+  // response register keeps its name from the routed top of release 1.6.
+  assign ahb_hresp_out = release_n && reset_n && ahb_hresp;
+
 endmodule
--- a/rtl/rishi_cdeq.sv
+++ b/rtl/rishi_cdeq.sv
@@ -142,7 +142,7 @@
     .ahb_hready     (ahb_hready),
     .ahb_hreadyout  (ahb_hreadyout),
     .ahb_hrdata     (ahb_hrdata),
-    .ahb_hresp      (ahb_hresp),
+    .ahb_hresp_out  (ahb_hresp),
     .bridge_start   (bridge_start),
     .bridge_address (bridge_address),
     .bridge_write   (bridge_write),
