--- a/rtl/ssd_ctl_regs.v
+++ b/rtl/ssd_ctl_regs.v
@@ -3,6 +3,10 @@
 // done at the first core edge at which it is seen while the acknowledge is
 // low. Address, write flag and data come straight from the control side's
 // flops, which hold still from the request until the acknowledge drops.
+// The read data is loaded at the first access of a request only: a core reset
+// drops the acknowledge while the request is still raised, and the core then
+// does the access again, but the read data stays as the first access left it,
+// since the control side may already be taking it.
 
 module ssd_ctl_regs (
   input             core_clk,
@@ -180,8 +184,16 @@
   // A write returns 0, but a write to a counter returns the value that it clears (release 1.2).
   wire counter_address = (access_address >= ADDR_RPT_DROPS0) && (access_address <= ADDR_ALERT_COUNT);
 
+  // served: the acknowledge has been 1 since the request was last seen low.
+  // It has no reset, so that a core reset leaves it; it is 0 once the request
+  // has been seen low, which the control reset brings about.
+  reg served;
+
+  always @(posedge core_clk)
+    served <= request_seen && (served || core_ack);
+
   always @(posedge core_clk) begin
-    if (access)
+    if (access && !served)
       core_rdata <= (access_write && !counter_address) ? 32'd0 : read_value;
   end
 
