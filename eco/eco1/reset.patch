--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -6,7 +6,10 @@
   localparam int PORTS = 4;
   localparam real CORE_HALF = 0.357;
   localparam real CFG_HALF = 5.0;
-  localparam int CORE_RESET_CYCLES = 4;
+  // Release 1.2: the core reset stays low until 4 cfg_clk edges after the
+  // control reset has fallen (interface specification, Both resets), 36.3 ns
+  // here, so its 4 cycles become 64.
+  localparam int CORE_RESET_CYCLES = 64;
   localparam int CFG_RESET_CYCLES = 4;
   localparam int MAX_REPORTS = 20;
 
