Entry 24 of the sign-off mutant draw on ssd_top-eco1 (ECO 1): ssd_counter.v:38, bit 26 of the next count stuck at 0 in u_ctl_regs.u_stale_reports alone
--- a/rtl/ssd_counter.v
+++ b/rtl/ssd_counter.v
@@ -53,3 +53,39 @@
   assign stepped = rst_n ? count + 32'd1 : 32'd0;
 
 endmodule
+
+// Mutant 24: bit 26 of the next count stuck at 0
+module ssd_counter_mutant24 (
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
+  wire [31:0] next_count;
+
+  ssd_counter_step u_step (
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
+  assign next_count = clear ? {31'd0, increment} : stepped;
+
+  always @(posedge gated_clk)
+    count <= {next_count[31:27], 1'b0, next_count[25:0]};
+
+endmodule
--- a/rtl/ssd_ctl_regs.v
+++ b/rtl/ssd_ctl_regs.v
@@ -134,7 +134,7 @@
     .count     (rpt_drops3)
   );
 
-  ssd_counter u_stale_reports (
+  ssd_counter_mutant24 u_stale_reports (
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (stale_event),
