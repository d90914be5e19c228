--- a/rtl/ssd_ctl_bridge.v
+++ b/rtl/ssd_ctl_bridge.v
@@ -3,7 +3,11 @@
 // settled low. The access is copied into local flops and held, with the
 // request level, until the core has dropped its acknowledge, so the core side
 // only ever reads these copies. The acknowledge comes back through a
-// synchronizer and is registered once more onto ctl_ack.
+// synchronizer and is registered once more onto ctl_ack, which rises once a
+// transfer: once it is 1 it is held while the request level is 1, so that a
+// core reset, which drops the core's acknowledge and has the access done
+// again, cannot make it fall before ctl_req has fallen. It falls with busy,
+// so it cannot rise again before the next request is taken.
 
 module ssd_ctl_bridge (
   input             cfg_clk,
@@ -54,7 +58,7 @@ module ssd_ctl_bridge (
       end
       if (busy && !request && !ack_seen)
         busy <= 1'b0;
-      ctl_ack <= busy && ack_seen;
+      ctl_ack <= busy && (ack_seen || (ctl_ack && request));
     end
   end
 
