--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -485,7 +485,12 @@
         check = returns_data(transfer)
         flags = transfer["write"] | (2 if timed else 0) | (4 if check else 0)
         rdata = log.get("rdata", 0) if check else 0
-        ctl_lines.append(hexline([(8, transfer["start"]), (2, flags), (4, transfer["addr"]),
+        # A transfer cut by a core reset returns the value of its first access or of its last.
+        other = 0
+        if "either" in transfer:
+            flags |= 8
+            rdata, other = transfer["either"]
+        ctl_lines.append(hexline([(8, other), (8, transfer["start"]), (2, flags), (4, transfer["addr"]),
                                   (8, transfer["wdata"]), (8, rdata or 0)]))
 
     reset_lines = []
@@ -513,7 +518,7 @@
     dump("alert.hex", alert_lines or ["0" * 30])
     dump("avalid.hex", valid_words)
     dump("ready.hex", ready_words)
-    dump("ctl.hex", ctl_lines or ["0" * 30])
+    dump("ctl.hex", ctl_lines or ["0" * 38])
     dump("reset.hex", reset_lines or ["0" * 10])
     if stim.presets:
         dump("preset.hex", [hexline([(8, edge), (4, addr), (8, value)])
@@ -1933,6 +1938,13 @@
                name + ": the clear lands %d times" % len(at["core_clear"]))
         expect(read_value(model, case, core_read) >= 1, case,
                name + ": no count after the core reset")
+        # A clear that landed before the core reset and is done again after it returns what
+        # its first landing cleared, or the repeat's 0, whichever the core side's read data
+        # holds when the control side takes it.
+        if number % 2:
+            found = [lnd for lnd in model.landings if lnd["index"] == core_index]
+            core_clear["check"] = False
+            core_clear["either"] = (found[0]["value_before"], found[-1]["value_before"])
     case.faults = [(kind, addr) for addr in COUNTERS
                    for kind in ("noclear", "clearwins", "noreturn")]
     return case
@@ -1999,10 +2011,109 @@
     return case
 
 
+
+# rdata_resets: core reset lengths in core cycles, from the minimum, and the reset's fall in core
+# cycles after the access W of the read that it cuts. Every length from 18 to 27 cycles is
+# taken, since those put the access done again after the reset next to the capturing edge.
+RDATA_RESET_LENGTHS = (4, 12) + tuple(range(18, 28)) + (36, 44)
+RDATA_RESET_OFFSETS = range(16)
+# the counter clears cut in the same way: lengths whose repeated access lands next to the capture
+RDATA_CLEAR_LENGTHS = range(18, 28, 3)
+RDATA_CLEAR_OFFSETS = (8, 12, 15)
+
+
+def access_edge(taken):
+    """Core edge W of a transfer that the control side takes at cfg_clk edge `taken`."""
+    return core_edge_after_time(cfg_time(taken)) + 2
+
+
+def cut_transfer(case, transfer, offset, length):
+    """A core reset falling `offset` core cycles after the transfer's access. The next transfer
+    is raised as soon as this one can have completed: a reset that drops the acknowledge before
+    the control side has seen it holds ctl_ack back until the access is done again, at most
+    5 core cycles after the reset ends."""
+    transfer["disturbed"] = True
+    transfer["check"] = False
+    transfer["cut"] = access_edge(transfer["start"] + 1)
+    fall = transfer["cut"] + offset
+    case.core_reset(fall, fall + length)
+    case.next_start = max(transfer["start"] + 8, cfg_edge_after(fall + length + 5) + 6)
+
+
+def case_rdata_resets():
+    case = Case("rdata_resets", 1000, 1717,
+                "reads and counter clears cut by a core reset, repeated just before the capture")
+    case.optional_timings = [Timing(reset_late=1)]
+    case.power_up()
+    sources = [case.key() for _ in range(10)]
+    first = case.write(VRD_THRESHOLD, 0x1234)
+    edge = case.landing_of(first) + 8
+    traffic(case, edge, edge + 40, sources)
+    case.next_start = cfg_edge_after(edge + 80)
+
+    # Reads of a written threshold. The reset sets it back to 0xFFFF, so the read returns the
+    # written value, or 0xFFFF if the access is done again before ctl_rdata loads. Each cut read
+    # is followed by a write of the next value, a plain transfer.
+    cuts = []
+    number = 0
+    for length in RDATA_RESET_LENGTHS:
+        for offset in RDATA_RESET_OFFSETS:
+            cut = case.read(VRD_THRESHOLD)
+            cut_transfer(case, cut, offset, length)
+            cut["before"] = 0x1234 + number
+            cuts.append(cut)
+            number += 1
+            case.write(VRD_THRESHOLD, 0x1234 + number)
+
+    # Counter clears: alerts are counted first, so that the clear returns a count that the
+    # repeated clear after the reset would overwrite with 0.
+    clears = []
+    for length in RDATA_CLEAR_LENGTHS:
+        for offset in RDATA_CLEAR_OFFSETS:
+            case.write(VRD_THRESHOLD, 0)
+            last = case.write(ALERT_THRESHOLD, 1)
+            edge = access_edge(last["start"] + 1) + 8
+            traffic(case, edge, edge + 2, [case.key() for _ in range(8)])
+            case.next_start = max(case.next_start, cfg_edge_after(edge + 100))
+            cut = case.write(ALERT_COUNT, case.rng.getrandbits(32))
+            cut_transfer(case, cut, offset, length)
+            clears.append(cut)
+            case.read(ALERT_COUNT)
+    case.read_all(case.next_start + 4)
+
+    # Each cut transfer returns what its first access or its last one loaded.
+    full_length(case)
+    model = run(case.stim)
+    lands = {}
+    for landing in model.landings:
+        lands.setdefault(landing["index"], []).append(landing)
+    near = 0
+    for cut in cuts + clears:
+        index = case.stim.transfers.index(cut)
+        taken = model.master_log[index]["taken"]
+        expect(taken == [cut["start"] + 1], case, "transfer %d is taken at %s" % (index, taken))
+        found = lands.get(index, [])
+        expect(found and found[0]["W"] == cut["cut"], case,
+               "transfer %d has its first access at %s, not %d"
+               % (index, [lnd["W"] for lnd in found], cut["cut"]))
+        expect(found[0]["value_before"] == cut.get("before", found[0]["value_before"]) != 0, case,
+               "transfer %d returns %04x before the reset" % (index, found[0]["value_before"]))
+        cut["either"] = (found[0]["value_before"], found[-1]["value_before"])
+        expect(model.master_log[index]["rdata"] in cut["either"], case,
+               "transfer %d returns neither value" % index)
+        capture = cfg_time(model.master_log[index]["ack_seen"])
+        if any(0 <= capture - core_time(lnd["W"]) <= CORE_PERIOD_PS for lnd in found[1:]):
+            near += 1
+    expect(near, case, "no cut access is done again within a core cycle of the capture")
+    print("%-12s %d of %d cut transfers are done again within one core cycle before ctl_rdata loads"
+          % (case.name, near, len(cuts) + len(clears)))
+    return case
+
+
 CASES = [case_workload, case_bursts, case_epoch_wrap, case_merge, case_threshold,
          case_overflow, case_core_reset, case_cfg_reset, case_both_resets, case_epoch_bits,
          case_watch_sweep, case_key_writes, case_counter_clear, case_counter_stop,
-         case_clear_resets, case_ack_resets]
+         case_clear_resets, case_ack_resets, case_rdata_resets]
 
 
 def make_case(make, out):
--- a/tb/ssd_tb.sv
+++ b/tb/ssd_tb.sv
@@ -6,9 +6,9 @@
   localparam int PORTS = 4;
   localparam int MAX_DESC = 16384;
   localparam int MAX_ALERT = 2048;
-  localparam int MAX_WORDS = 2048;
-  localparam int MAX_CTL = 256;
-  localparam int MAX_RESET = 128;
+  localparam int MAX_WORDS = 8192;
+  localparam int MAX_CTL = 2048;
+  localparam int MAX_RESET = 2048;
   localparam int MAX_PRESET = 64;
   localparam int MAX_ERRORS = 10;
   localparam int CTL_TIMEOUT = 64;
@@ -111,7 +111,7 @@
   logic [119:0] alert_mem [0:MAX_ALERT-1];
   logic [31:0] valid_mem [0:MAX_WORDS-1];
   logic [31:0] ready_mem [0:MAX_WORDS-1];
-  logic [119:0] ctl_mem [0:MAX_CTL-1];
+  logic [151:0] ctl_mem [0:MAX_CTL-1];
   logic [39:0] reset_mem [0:MAX_RESET-1];
   logic [79:0] preset_mem [0:MAX_PRESET-1];
 
@@ -494,7 +494,7 @@
   int ctl_done = 0;
   int raised_at;
   int ack_at;
-  logic [119:0] current;
+  logic [151:0] current;
 
   always @(negedge cfg_clk) begin
     automatic int negedge_number = cfg_edges - 1;
@@ -514,7 +514,11 @@
             if (current[82] && current[80] && ctl_rdata !== current[31:0])
               fail($sformatf("transfer %0d: clear of %h returned %h, expected %h", ctl_next - 1,
                              current[79:64], ctl_rdata, current[31:0]));
-            if (current[80] && !current[82] && timed && ctl_rdata !== 32'h0)
+            if (current[83] && ctl_rdata !== current[31:0] && ctl_rdata !== current[151:120])
+              fail($sformatf("transfer %0d: cut %s of %h returned %h, expected %h or %h", ctl_next - 1,
+                             current[80] ? "clear" : "read", current[79:64], ctl_rdata,
+                             current[31:0], current[151:120]));
+            if (current[80] && !current[82] && !current[83] && timed && ctl_rdata !== 32'h0)
               fail($sformatf("transfer %0d: ctl_rdata %h after a write, expected 0",
                              ctl_next - 1, ctl_rdata));
             ctl_req = 1'b0;
@@ -567,6 +571,50 @@
     end
   end
 
+`ifdef READ_DATA_CROSSING
+  // read data crossing
+  // The check reads RTL paths, which a netlist or the mutant check's flattened
+  // copy does not have, so it is compiled only with READ_DATA_CROSSING.
+  // ctl_rdata loads at every cfg_clk edge at which the bridge's capture
+  // condition holds. The condition is taken from the bridge and not from
+  // ctl_ack rising, because at an edge with cfg_rst_n low ctl_ack is held at
+  // 0 while ctl_rdata still loads. Its terms are cfg_clk flops, so the value
+  // at the falling edge is the one that the next rising edge uses.
+  realtime rdata_changes [$];
+  realtime capture_time;
+  bit capture_due = 1'b0;
+  bit capture_done = 1'b0;
+  int capture_edge;
+
+  always @(dut.u_ctl_regs.core_rdata)
+    rdata_changes.push_back($realtime);
+
+  always @(posedge cfg_clk) begin
+    if (capture_due) begin
+      capture_done = 1'b1;
+      capture_time = $realtime;
+      capture_edge = cfg_edges;
+    end
+  end
+
+  // A change in the same time step as the capturing edge can be ordered
+  // after it, so the window is checked at the next falling edge.
+  always @(negedge cfg_clk) begin
+    if (capture_done && !finished) begin
+      foreach (rdata_changes[i]) begin
+        automatic realtime lead = capture_time - rdata_changes[i];
+        if (lead >= 0.0 && lead <= period_ns)
+          fail($sformatf("cfg_clk edge %0d (transfer %0d): core_rdata changed %0d ps before the edge that loads ctl_rdata, less than one core period",
+                         capture_edge, ctl_next - 1, $rtoi(lead * 1000.0 + 0.5)));
+      end
+    end
+    capture_done = 1'b0;
+    while (rdata_changes.size() > 0 && rdata_changes[0] < $realtime - 20.0)
+      void'(rdata_changes.pop_front());
+    capture_due = (dut.u_ctl_bridge.busy && dut.u_ctl_bridge.ack_seen && !dut.u_ctl_bridge.ctl_ack) === 1'b1;
+  end
+`endif
+
   // end of run
   task automatic finish_run();
     if (finished)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -145,6 +145,15 @@
                master has no request raised. The cut write's own register
                is not read. The testbench also fails a run in which
                ``ctl_ack`` is 1 while no request is raised.
+rdata_resets   Reads of ``VRD_THRESHOLD``, holding a written value, each cut
+               by a core reset of 4, 12, 18 to 27, 36 or 44 core cycles that
+               falls 0 to 15 core cycles after its access W (224 reads), so that
+               the access done again after the reset lands in every core
+               cycle from W+7 to past the ``cfg_clk`` edge C+3 at which
+               ``ctl_rdata`` loads. Each is followed by a write of the next
+               value. Then 12 clears of ``ALERT_COUNT`` after a few alerts,
+               cut in the same way near C+3. A cut transfer must return the
+               value of its first access or of the one after the reset.
 =============  ===============================================================
 
 The generator also runs the model with deliberate faults (an element hash
@@ -162,7 +171,10 @@
 estimate, over, tag), that the verdict fields hold while ``vrdp_valid`` is 0,
 ``alert_valid`` in every cycle, every alert taken and its cycle, the
 handshake timing of undisturbed control transfers, read data, and the
-counters, which are read at the end. Latency is measured at every port from
+counters, which are read at the end. The testbench also fails a run in which
+``u_ctl_regs.core_rdata`` changes within one core period before, or at, a
+``cfg_clk`` edge at which ``ctl_rdata`` loads, since the control side
+samples it there with no synchronizer. Latency is measured at every port from
 the tags and must be the same on all ports and at most 16 cycles.
 
 At power-up every run holds ``cfg_rst_n`` low to ``cfg_clk`` edge 4 and
@@ -222,9 +234,10 @@
                epoch
 avalid.hex     ``alert_valid`` for 32 edges a word, edge 0 in bit 0
 ready.hex      ``alert_ready`` in the same layout
-ctl.hex        earliest ``cfg_clk`` falling edge to raise the request, flags
-               (write, timed, read data checked), address, write data, read
-               data (for a write to a counter, the value that it clears)
+ctl.hex        second accepted read data, earliest ``cfg_clk`` falling edge
+               to raise the request, flags (write, timed, read data checked,
+               either of two read data), address, write data, read data (for
+               a write to a counter, the value that it clears)
 reset.hex      domain (0 core, 1 control), pin value, edge from which it is
                sampled
 preset.hex     core edge, counter address, and the value that the counter
