--- a/rtl/cdeq_ahb_regs.sv
+++ b/rtl/cdeq_ahb_regs.sv
@@ -45,6 +45,7 @@
   ahb_state_t  state_next;
   logic        hreadyout_q;
   logic        hreadyout_next;
+  logic        hresp_q;
   logic        hresp_next;
   logic [31:0] hrdata_next;
 
@@ -166,7 +167,7 @@
   always_comb begin
     state_next     = state;
     hreadyout_next = hreadyout_q;
-    hresp_next     = ahb_hresp;
+    hresp_next     = hresp_q;
     hrdata_next    = '0;
 
     case (state)
@@ -222,17 +223,17 @@
     if (!reset_n) begin
       state         <= AHB_IDLE;
       hreadyout_q   <= !held_next;
-      ahb_hresp     <= 1'b0;
+      hresp_q       <= 1'b0;
       ahb_hrdata    <= '0;
     end else begin
       state         <= state_next;
       hreadyout_q   <= hreadyout_next;
-      ahb_hresp     <= hresp_next;
+      hresp_q       <= hresp_next;
       ahb_hrdata    <= hrdata_next;
     end
   end
 
-  // ------------------------------------------------------------ ready
+  // ------------------------------------------------------------ ready and response
   // HREADYOUT is high while the reset port is asserted, as AHB-Lite asks,
   // and low from its release until the domain reset ends, so a transfer
   // presented in that window waits, and then until the held transfer is
@@ -241,4 +242,10 @@
   // reset it causes has ended.
   assign ahb_hreadyout = !reset_port_n || (release_n && reset_n && hreadyout_q);
 
+  // HRESP is held low over the same span, from the fall of the port until
+  // the domain reset ends. The state machine runs on until the domain
+  // reset reaches it, two or three edges after the fall, and an ERROR that
+  // it begins then is cut off by that reset, so none of it may show.
+  assign ahb_hresp = release_n && reset_n && hresp_q;
+
 endmodule
