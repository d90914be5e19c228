--- a/rtl/ssd_counter.v
+++ b/rtl/ssd_counter.v
@@ -1,19 +1,55 @@
-// 32-bit event counter that stops at all ones
+// 32-bit event counter that stops at all ones, cleared by a write
+// (release 1.2): an event at the clear's edge is counted after the clear.
+//
+// The clear comes from the control port's copies, whose paths have a timing
+// exception, so synthesis would keep every bit's enable as a multiplexer
+// instead of gating the clock. We gate the clock ourselves, on the release-1.1
+// enable or the clear, and keep the release-1.1 increment and reset in a
+// level of its own, so that the change to the layout is the clear alone.
 
 module ssd_counter (
   input             core_clk,
   input             rst_n,
   input             increment,
+  input             clear,
   output reg [31:0] count
 );
 
-  wire saturated = &count;
+  wire [31:0] stepped;
+  wire        step;
+  wire        gated_clk;
 
-  always @(posedge core_clk) begin
-    if (!rst_n)
-      count <= 32'd0;
-    else if (increment && !saturated)
-      count <= count + 32'd1;
-  end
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
+  always @(posedge gated_clk)
+    count <= clear ? {31'd0, increment} : stepped;
+
+endmodule
+
+// Next count of release 1.1: 0 in reset, else one more unless it has stopped
+(* keep_hierarchy *)
+module ssd_counter_step (
+  input         rst_n,
+  input         increment,
+  input  [31:0] count,
+  output        step,
+  output [31:0] stepped
+);
+
+  assign step    = !rst_n || (increment && !(&count));
+  assign stepped = rst_n ? count + 32'd1 : 32'd0;
 
 endmodule
--- a/rtl/ssd_ctl_regs.v
+++ b/rtl/ssd_ctl_regs.v
@@ -58,6 +58,15 @@
 
   assign epoch_change = write && (access_address == ADDR_EPOCH) && (access_data[3:0] != epoch);
 
+  // A write to a counter's address clears that counter (release 1.2).
+  wire clear_rpt_drops0    = write && (access_address == ADDR_RPT_DROPS0);
+  wire clear_rpt_drops1    = write && (access_address == ADDR_RPT_DROPS1);
+  wire clear_rpt_drops2    = write && (access_address == ADDR_RPT_DROPS2);
+  wire clear_rpt_drops3    = write && (access_address == ADDR_RPT_DROPS3);
+  wire clear_stale_reports = write && (access_address == ADDR_STALE_REPORTS);
+  wire clear_alert_drops   = write && (access_address == ADDR_ALERT_DROPS);
+  wire clear_alert_count   = write && (access_address == ADDR_ALERT_COUNT);
+
   // handshake
   always @(posedge core_clk) begin
     if (!rst_n)
@@ -97,6 +106,7 @@
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (report_drop[0]),
+    .clear     (clear_rpt_drops0),
     .count     (rpt_drops0)
   );
 
@@ -104,6 +114,7 @@
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (report_drop[1]),
+    .clear     (clear_rpt_drops1),
     .count     (rpt_drops1)
   );
 
@@ -111,6 +122,7 @@
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (report_drop[2]),
+    .clear     (clear_rpt_drops2),
     .count     (rpt_drops2)
   );
 
@@ -118,6 +130,7 @@
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (report_drop[3]),
+    .clear     (clear_rpt_drops3),
     .count     (rpt_drops3)
   );
 
@@ -125,6 +138,7 @@
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (stale_event),
+    .clear     (clear_stale_reports),
     .count     (stale_reports)
   );
 
@@ -132,6 +146,7 @@
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (alert_drop),
+    .clear     (clear_alert_drops),
     .count     (alert_drops)
   );
 
@@ -139,6 +154,7 @@
     .core_clk  (core_clk),
     .rst_n     (rst_n),
     .increment (alert_accept),
+    .clear     (clear_alert_count),
     .count     (alert_count)
   );
 
@@ -161,10 +177,12 @@
     endcase
   end
 
-  // A write returns 0.
+  // A write returns 0, but a write to a counter returns the value that it clears (release 1.2).
+  wire counter_address = (access_address >= ADDR_RPT_DROPS0) && (access_address <= ADDR_ALERT_COUNT);
+
   always @(posedge core_clk) begin
     if (access)
-      core_rdata <= access_write ? 32'd0 : read_value;
+      core_rdata <= (access_write && !counter_address) ? 32'd0 : read_value;
   end
 
 endmodule
