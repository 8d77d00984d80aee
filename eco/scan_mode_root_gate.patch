--- a/rtl/aracari_lzc.sv
+++ b/rtl/aracari_lzc.sv
@@ -160,10 +160,13 @@
   // clock and raises loader_active with itself, so a beat's own edge passes.
   assign core_wake = port_clear | loader_active | sequencer_active;
 
+  // Keep the core clock running in scan mode. There the reset ports act directly,
+  // and a core reset that covers no clk edge leaves the port registers to be
+  // cleared on the next edge, which the enable alone would not give.
   lzc_clock_gate u_core_gate (
     .clk         (clk),
     .enable      (core_wake),
-    .test_enable (scan_en),
+    .test_enable (scan_en | scan_mode),
     .gated_clk   (core_clk)
   );
 
