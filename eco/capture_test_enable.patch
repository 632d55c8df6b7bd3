--- a/rtl/kmc_engine.sv
+++ b/rtl/kmc_engine.sv
@@ -54,10 +54,11 @@
   );
 
   // CLOCK GATE TEST ENABLE
-  // The gates pass the clock in shift and in capture, so every register sees the tester's pulses.
+  // The gates pass the clock in shift only. In capture each gate follows its own enable, so a capture
+  // pulse is a cycle of operation and a stuck enable shows in the unload. scan_mode is not read.
   logic clock_test_enable;
 
-  assign clock_test_enable = scan_en || scan_mode;
+  assign clock_test_enable = scan_en;
 
   // GROUP SIGNALS
   logic                                     read_enable;
