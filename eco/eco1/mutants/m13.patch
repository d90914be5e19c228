Entry 13 of the sign-off mutant draw on ssd_top-eco1 (ECO 1): ssd_counter.v:52, count[0] stuck at 0 in '&count' of u_ctl_regs.u_rpt_drops3.u_step alone
--- a/rtl/ssd_counter.v
+++ b/rtl/ssd_counter.v
@@ -53,3 +53,50 @@
   assign stepped = rst_n ? count + 32'd1 : 32'd0;
 
 endmodule
+
+// Mutant 13: bit 0 of the stop term's count stuck at 0
+module ssd_counter_mutant13 (
+  input             core_clk,
+  input             rst_n,
+  input             increment,
+  input             clear,
+  output reg [31:0] count
+);
+
+  wire [31:0] stepped;
+  wire        step;
+  wire        gated_clk;
+
+  ssd_counter_step_mutant13 u_step (
+    .rst_n     (rst_n),
+    .increment (increment),
+    .count     (count),
+    .step      (step),
+    .stepped   (stepped)
+  );
+
+  ssd_clock_gate u_clock_gate (
+    .clk       (core_clk),
+    .enable    (step || clear),
+    .scan_en   (1'b0),
+    .gated_clk (gated_clk)
+  );
+
+  always @(posedge gated_clk)
+    count <= clear ? {31'd0, increment} : stepped;
+
+endmodule
+
+(* keep_hierarchy *)
+module ssd_counter_step_mutant13 (
+  input         rst_n,
+  input         increment,
+  input  [31:0] count,
+  output        step,
+  output [31:0] stepped
+);
+
+  assign step    = !rst_n || (increment && !(&{count[31:1], 1'b0}));
+  assign stepped = rst_n ? count + 32'd1 : 32'd0;
+
+endmodule
--- a/rtl/ssd_ctl_regs.v
+++ b/rtl/ssd_ctl_regs.v
@@ -126,7 +126,7 @@
     .count     (rpt_drops2)
   );
 
-  ssd_counter u_rpt_drops3 (
+  ssd_counter_mutant13 u_rpt_drops3 (
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (report_drop[3]),
