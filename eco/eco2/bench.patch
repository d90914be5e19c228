--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1938,10 +1938,71 @@ def case_clear_resets():
     return case
 
 
+# reset's fall after the cfg_clk edge C at which the disturbed transfer is taken, in ns: before
+# C; between C and the landing W; after W and before the acknowledge is synchronized; at C+1;
+# at C+1.5; after C+2; after ctl_ack rises at C+3; after the master lowers ctl_req; while the
+# core drops its acknowledge; and just before ctl_ack falls
+HANDSHAKE_RESET_OFFSETS_NS = (-5.0, 0.5, 3.0, 10.5, 15.0, 20.5, 30.5, 40.5, 50.5, 62.0)
+# core reset lengths in core cycles: the minimum, one cfg_clk cycle and more, and two
+HANDSHAKE_RESET_LENGTHS = (4, 14, 20)
+
+
+def master_idle_edge(case):
+    """The cfg_clk falling edge at which the master has seen the last transfer's ctl_ack fall."""
+    saved = case.stim.desc, case.stim.cycles
+    last = case.stim.transfers[-1]
+    case.stim.desc = {}
+    case.stim.cycles = max(case.stim.cycles, core_edge_after_time(cfg_time(last["start"] + 40)))
+    model = run(case.stim)
+    case.stim.desc, case.stim.cycles = saved
+    log = model.master_log.get(len(case.stim.transfers) - 1, {})
+    expect("low_seen" in log, case, "transfer %d does not complete" % (len(case.stim.transfers) - 1))
+    return log["low_seen"]
+
+
+def case_ack_resets():
+    case = Case("ack_resets", 1000, 1616,
+                "a core reset in each phase of a transfer, each followed at once by the next request")
+    case.optional_timings = [Timing(reset_late=1)]
+    case.power_up()
+    case.write(VRD_THRESHOLD, 0x0100)
+    last = case.write(ALERT_THRESHOLD, 0x0200)
+    # traffic before the first reset, so that every port gives verdicts
+    edge = case.landing_of(last) + 8
+    traffic(case, edge, edge + 40, [case.key() for _ in range(10)])
+    case.next_start = cfg_edge_after(edge + 80)
+    number = 0
+    # The next request is raised as soon as the master has seen ctl_ack fall, for every length;
+    # then, at one cfg_clk cycle's length, 3 cfg_clk cycles later, while the master has no
+    # request raised.
+    blocks = [(length, 0) for length in HANDSHAKE_RESET_LENGTHS] + [(14, 3)]
+    for length, wait in blocks:
+        for offset in HANDSHAKE_RESET_OFFSETS_NS:
+            # The transfer that the reset cuts, then the next request and a read of what it
+            # wrote. The cut write may land, land twice or be cleared by the reset, so its own
+            # register is not read.
+            start = max(case.next_start, master_idle_edge(case) + 4)
+            cut = case.write(ALERT_THRESHOLD, 0x2000 + number, start=start)
+            cut["disturbed"] = True
+            taken = taken_edge(case, cut)
+            fall = core_edge_after_time(cfg_time(taken) + int(offset * 1000))
+            case.core_reset(fall, fall + length)
+            if wait:
+                start = master_idle_edge(case) + wait
+            case.write(VRD_THRESHOLD, 0x1000 + number, start=start)["disturbed"] = True
+            case.read(VRD_THRESHOLD, start=start)
+            number += 1
+    case.read_all(master_idle_edge(case) + 4)
+    lands = landing_edges(case)
+    for index, transfer in enumerate(case.stim.transfers):
+        expect(index in lands, case, "transfer %d never lands" % index)
+    return case
+
+
 CASES = [case_workload, case_bursts, case_epoch_wrap, case_merge, case_threshold,
          case_overflow, case_core_reset, case_cfg_reset, case_both_resets, case_epoch_bits,
          case_watch_sweep, case_key_writes, case_counter_clear, case_counter_stop,
-         case_clear_resets]
+         case_clear_resets, case_ack_resets]
 
 
 def make_case(make, out):
--- a/tb/ssd_tb.sv
+++ b/tb/ssd_tb.sv
@@ -8,7 +8,7 @@ module ssd_tb;
   localparam int MAX_ALERT = 2048;
   localparam int MAX_WORDS = 2048;
   localparam int MAX_CTL = 256;
-  localparam int MAX_RESET = 64;
+  localparam int MAX_RESET = 128;
   localparam int MAX_PRESET = 64;
   localparam int MAX_ERRORS = 10;
   localparam int CTL_TIMEOUT = 64;
@@ -546,7 +546,12 @@ module ssd_tb;
               finish_run();
           end
         end
-        default: ;
+        default:
+          // Once a transfer has completed, the control side is out of reset, and
+          // ctl_ack rises only for a request that the master has raised.
+          if (ctl_done > 0 && ctl_ack === 1'b1)
+            fail($sformatf("cfg_clk edge %0d: ctl_ack is 1 with no request raised (after transfer %0d)",
+                           negedge_number, ctl_next - 1));
       endcase
       if (master_state == MASTER_IDLE && ctl_next < ctl_count &&
           int'(ctl_mem[ctl_next][119:88]) <= negedge_number) begin
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -136,6 +136,15 @@ clear_resets   For each counter, a clear raised while the control reset is
                minimum length, pending through the reset for the even
                addresses, or landed before it and repeated after it for the
                odd ones, and the count starts again from 0.
+ack_resets     A core reset in each phase of a transfer: its fall from 5 ns
+               before the ``cfg_clk`` edge C at which the transfer is taken
+               to 62 ns after it, at 4, 14 and 20 core cycles. The next
+               request is raised as soon as the master sees ``ctl_ack``
+               fall, and a read of what it wrote follows; at 14 cycles the
+               next request also waits 3 ``cfg_clk`` cycles, while the
+               master has no request raised. The cut write's own register
+               is not read. The testbench also fails a run in which
+               ``ctl_ack`` is 1 while no request is raised.
 =============  ===============================================================
 
 The generator also runs the model with deliberate faults (an element hash
