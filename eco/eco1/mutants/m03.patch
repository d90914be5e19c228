Entry 3 of the sign-off mutant draw on ssd_top-eco1 (ECO 1): ssd_counter.v:38, bit 27 of the next count stuck at 0 in u_ctl_regs.u_rpt_drops0 alone
--- a/rtl/ssd_counter.v
+++ b/rtl/ssd_counter.v
@@ -53,3 +53,39 @@
   assign stepped = rst_n ? count + 32'd1 : 32'd0;
 
 endmodule
+
+// Mutant 3: bit 27 of the next count stuck at 0
+module ssd_counter_mutant3 (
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
+    count <= {next_count[31:28], 1'b0, next_count[26:0]};
+
+endmodule
--- a/rtl/ssd_ctl_regs.v
+++ b/rtl/ssd_ctl_regs.v
@@ -102,7 +102,7 @@
   wire [31:0] alert_drops;
   wire [31:0] alert_count;
 
-  ssd_counter u_rpt_drops0 (
+  ssd_counter_mutant3 u_rpt_drops0 (
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (report_drop[0]),
