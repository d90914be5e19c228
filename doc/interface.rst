Queanbeyan-SSD interface specification
======================================

This document gives what is seen at the ports and registers of
``ssd_top`` and ``ssd_engine``, cycle by cycle where it matters, and the
outcome wherever two requests meet on one address or resource. The function
itself (hashes, sketch update, estimator, watch table actions) is defined in
the design plan (``doc/plan.rst``).

Edges are rising edges of ``core_clk`` unless ``cfg_clk`` is named. "Sampled
at edge n" means the value present just before edge n is taken in at edge n.

Top-level ports
---------------

Descriptor ports, for p = 0 to 3 (west edge, ``core_clk``):

===================  ===  =====  ==============================================
Port                 Dir  Bits   Meaning
===================  ===  =====  ==============================================
``descp_valid``      in   1      a descriptor is present in this cycle
``descp_src``        in   64     source key (IPv4 address or IPv6 /64)
``descp_dst``        in   128    destination
``descp_tag``        in   16     tag, returned with the verdict
===================  ===  =====  ==============================================

Verdict ports, for p = 0 to 3 (east edge, ``core_clk``):

===================  ===  =====  ==============================================
Port                 Dir  Bits   Meaning
===================  ===  =====  ==============================================
``vrdp_valid``       out  1      a verdict is present in this cycle
``vrdp_estimate``    out  16     smallest row estimate for the source
``vrdp_over``        out  1      ``vrdp_estimate`` exceeds the verdict
                                 threshold
``vrdp_tag``         out  16     the descriptor's tag
===================  ===  =====  ==============================================

Alert port (east edge, ``core_clk``, valid/ready):

===================  ===  =====  ==============================================
Port                 Dir  Bits   Meaning
===================  ===  =====  ==============================================
``alert_valid``      out  1      an alert is offered
``alert_ready``      in   1      the receiver takes the alert offered
``alert_src``        out  64     the source
``alert_estimate``   out  16     the merged estimate that raised the alert
``alert_ports``      out  4      every port merged into the entry in this
                                 epoch (bit p for port p)
``alert_epoch``      out  4      the epoch of the report that raised it
===================  ===  =====  ==============================================

Control port (north edge, ``cfg_clk``):

===================  ===  =====  ==============================================
Port                 Dir  Bits   Meaning
===================  ===  =====  ==============================================
``ctl_req``          in   1      request, four-phase handshake
``ctl_write``        in   1      1 for a write, 0 for a read
``ctl_addr``         in   16     register address
``ctl_wdata``        in   32     write data
``ctl_ack``          out  1      acknowledge
``ctl_rdata``        out  32     read data, valid while ``ctl_ack`` is 1
===================  ===  =====  ==============================================

Clocks, resets and scan:

===================  ===  =====  ==============================================
Port                 Dir  Bits   Meaning
===================  ===  =====  ==============================================
``core_clk``         in   1      core clock, east edge at mid-height
``core_rst_n``       in   1      core reset, asynchronous, active low
``cfg_clk``          in   1      control clock, north edge
``cfg_rst_n``        in   1      control reset, asynchronous, active low
``scan_en``          in   1      scan shift enable, 0 in functional mode
``scan_in``          in   9      scan chain inputs, north edge
``scan_out``         out  9      scan chain outputs, south edge
===================  ===  =====  ==============================================

In functional mode ``scan_in`` is ignored and ``scan_out`` carries no
function.

Engine ports
------------

===================  ===  =====  =======  ======================================
Port                 Dir  Bits   Edge     Meaning
===================  ===  =====  =======  ======================================
``desc_valid``       in   1      west     descriptor present
``desc_src``         in   64     west     source key
``desc_dst``         in   128    west     destination
``desc_tag``         in   16     west     tag
``vrd_valid``        out  1      east     verdict present
``vrd_estimate``     out  16     east     smallest row estimate
``vrd_over``         out  1      east     over the threshold
``vrd_tag``          out  16     east     tag
``rpt_valid``        out  1      east     report present
``rpt_src``          out  64     east     source
``rpt_regs``         out  60     east     the min row's updated registers
``rpt_estimate``     out  16     east     the verdict's estimate
``rpt_epoch``        out  4      east     the descriptor's epoch
``rpt_candidate``    out  1      east     the source is the min row's candidate
``threshold``        in   16     east     verdict threshold
``epoch``            in   4      east     current epoch
``rst_n``            in   1      east     synchronous reset, active low
``core_clk``         in   1      east     clock
``scan_en``          in   1      north    scan shift enable
``scan_in``          in   8      north    scan chain inputs
``scan_out``         out  8      south    scan chain outputs
===================  ===  =====  =======  ======================================

The engine's verdict and report outputs come straight from registers loaded
at edge n+14 for a descriptor sampled at edge n. ``threshold`` and ``epoch``
are quasi-static. ``rst_n`` comes from a register in the top.

Control registers
-----------------

Addresses not listed read 0 and ignore writes. Counters are 32 bits wide and
stop at 0xFFFFFFFF. In the R/W column, WC means that any write clears the
counter, whatever ``ctl_wdata`` holds (a change of release 1.2; in release
1.1 the counters were read-only and only a core reset cleared them); see
`Counter clears against counted events`_.

=========  ====================  ====  =========  ==============================
Address    Name                  R/W   Reset      Meaning
=========  ====================  ====  =========  ==============================
0x0000     ``VRD_THRESHOLD``     RW    0xFFFF     [15:0] verdict threshold
0x0001     ``ALERT_THRESHOLD``   RW    0xFFFF     [15:0] alert threshold
0x0002     ``EPOCH``             RW    0x0        [3:0] current epoch; a write
                                                  sets it to ``ctl_wdata[3:0]``
0x0010+p   ``RPT_DROPS``\ p      R/WC  0          reports dropped by the
                                                  report queue of port p
0x0014     ``STALE_REPORTS``     R/WC  0          reports dropped as stale
0x0015     ``ALERT_DROPS``       R/WC  0          alerts dropped, alert queue
                                                  full
0x0016     ``ALERT_COUNT``       R/WC  0          alerts accepted into the
                                                  alert queue
=========  ====================  ====  =========  ==============================

Unused bits of a register read 0. With the reset thresholds no verdict is
over and no alert is raised, since estimates never exceed 0xFFFF.

Verdicts
--------

A descriptor sampled at edge n on port p is *accepted* when the engine is
out of reset (see `Resets`_). Its verdict is presented on ``vrdp_*`` so
that it is sampled at edge n+16, with ``vrdp_valid`` at 1. Every accepted
descriptor gets exactly one verdict, in order, with the same 16-cycle latency
at every port and in every case, same-bucket bursts included. Nothing ever
stalls a port. While ``vrdp_valid`` is 0, ``vrdp_estimate``, ``vrdp_over``
and ``vrdp_tag`` hold the values of the last verdict (they are undefined
before the first verdict after power-up).

Same bucket at distances 1 to 4
  Descriptors on one port are applied in arrival order. Each sees the
  updates of all earlier descriptors of its port, whatever the distance, so
  back-to-back descriptors to one bucket give the same verdicts as the same
  descriptors spread out in time.

Same bucket across an epoch change
  A descriptor in a new epoch sees every bucket as empty until that bucket
  is written in the new epoch, including buckets written by in-flight
  descriptors of the old epoch at distances 1 to 3, and buckets whose epoch
  tag equals the new epoch from 16 or more epoch writes before.

Ports are independent
  Each port's engine has its own sketch. Two ports never affect each other's
  verdicts.

Register writes against descriptors in flight
---------------------------------------------

A control write takes effect at one core edge W (see `Control port`_).

* ``EPOCH``: descriptors sampled at edge W+5 or later run in the new epoch;
  those sampled at W+4 or earlier run in the old one. Idle cycles carry the
  epoch too, so the epoch change between two slots falls at the same place
  whether or not descriptors are present.
* ``VRD_THRESHOLD``: the verdict of a descriptor sampled at edge n uses the
  new threshold when n is at least W-9, and the old one otherwise.
* ``ALERT_THRESHOLD`` and ``EPOCH`` at the watch table: the new value is
  used in every cycle after edge W.

Two epoch writes are always more than 20 core cycles apart, because each
takes a whole control transfer.

Counter clears against counted events
-------------------------------------

This section is a change of release 1.2. A write to one of the seven
counters (``RPT_DROPS0`` to ``RPT_DROPS3``, ``STALE_REPORTS``,
``ALERT_DROPS``, ``ALERT_COUNT``) clears that counter at the access edge W
of the write (see `Control port`_), whatever ``ctl_wdata`` holds, and
returns on ``ctl_rdata`` the value that it clears, the counter's value just
before W. No other counter and no other register changes.

* An event that the counter counts at edge W (for example a report not
  appended at edge W, for ``RPT_DROPS``\ p) is counted after the clear: the
  counter holds 1 after W. After a clear at W the counter holds the events
  at edges W and later, and a read or a clear at a later edge W' returns
  those at edges W to W'-1. Events at edges before W are in the value that
  the clear returns. A master that adds up what its clears return therefore
  misses no event and counts none twice.
* A clear of a counter that has stopped at 0xFFFFFFFF returns 0xFFFFFFFF,
  sets the counter to 0 (or 1, with an event at W), and it counts again
  from there.
* A read returns the value just before its own edge W, as for every
  register, and leaves the counter alone.
* The control port serves one access at a time, so a clear never meets an
  access to another counter. A clear of one counter leaves the others, and
  the events that they count at its edge W, alone.
* A write whose access is repeated after a core reset (see `Core reset`_)
  clears the counter a second time, at the repeated edge W, between k+3
  and k+5. The counter is already 0 then, since the core reset cleared it.
  No counted event can occur before edge k+28, because the first report
  reaches a report queue at edge k+21 (k+22), so the repeat finds 0 and
  changes nothing that can be read. The transfer returns what the first
  access cleared, since the core side keeps its read data through the
  repeated access.
* A clear that the control side has taken at ``cfg_clk`` edge C lands at its
  edge W even when a control reset then cuts the transfer (see `Control
  reset`_), unless the core side is in reset, because the request stays
  high for at least one ``cfg_clk`` cycle and the core side needs 2 to 3
  core cycles to see it. A clear that was not taken never lands. The master
  cannot tell the two apart at the port, and never sees the value that a
  cut clear returned, so the events that such a clear removed are missing
  from the master's sum. A clear that the master repeats after the reset
  returns only what was counted since the first one.

Reports and the report queues
-----------------------------

Each engine's report outputs, presented in cycle c, are offered to its
port's report queue, which holds up to 8 reports. With ``count`` the queue's
occupancy in cycle c (before any removal in that cycle):

==========  ==========================================
``count``   Outcome for the offered report
==========  ==========================================
0 to 6      appended at edge c+1
7           appended only if ``rpt_candidate`` is 1
8           dropped
==========  ==========================================

A report that is not appended increments ``RPT_DROPS``\ p at edge c+1.

Watch table pipeline
--------------------

A register ``phase`` toggles at every edge. It is 0 in the cycle that begins
at the last edge at which the top's logic is still held in reset (edge k+2,
or k+3, in the terms of `Resets`_). Watch bank s (``w[8] = s``) issues reads only in
cycles with ``phase = s``.

In each cycle c the arbiter looks at the head of every non-empty report
queue. A head is eligible when its entry is in bank ``phase`` and no report
granted in cycle c-2, c-4 or c-6 (to the same bank) has the same entry. Of
the eligible heads it grants the first in the order rr, rr+1, rr+2, rr+3
(port numbers modulo 4), removes it at edge c+1 and sets rr to the granted
port plus one. rr is 0 after reset. A report appended at edge c+1 can be
granted in cycle c+1 at the earliest.

A report granted in cycle c is applied as follows:

====================  ==========================================================
When                  What
====================  ==========================================================
edge c+2              the entry's words are read
cycle c+2             liveness (written bit, tag and the current epoch), key
                      compare and action (plan, Watch table), register merge
edges c+3 to c+7      merge register and the four estimator stages
cycle c+7             stale check against the current epoch (and the one of
                      cycle c+2); alert decision against the current alert
                      threshold
edge c+8              written bit and ports set updated; alert appended;
                      counters updated
edge c+9              the entry's words are written
====================  ==========================================================

A stale report (its epoch differs from the current epoch in cycle c+2 or in
cycle c+7) increments ``STALE_REPORTS`` at edge c+8 and changes nothing
else. The check in cycle c+2 matters only when ``EPOCH`` returns to the
report's epoch after cycle c+2 and by cycle c+7: the entry was then read
under the other epoch and must not be committed. A discarded report changes
nothing.

Same watch entry from several ports
  Reports to one entry are applied one at a time, in grant order, and each
  sees the result of the one before: a report whose entry has a report in
  flight is not granted until the earlier one's write has landed. One entry
  therefore takes at most one report every 8 cycles, and the two banks
  together take at most one report a cycle. A head that is not eligible
  blocks only its own queue.

Epoch change at the watch table
  Every change of ``EPOCH`` clears all 512 written bits at the edge at which
  it takes effect; a set at that edge is lost. Reports of the old epoch
  still in the queues or in flight are then dropped as stale. A report whose
  epoch is current again in cycles c+2 and c+7, because ``EPOCH`` was
  written away and back while it waited, is applied.

Alerts and the alert queue
--------------------------

An alert decided in cycle c+7 is appended to the alert queue at edge c+8 if
the queue holds fewer than 8 alerts in cycle c+7 (before any removal in that
cycle); ``ALERT_COUNT`` then increments. Otherwise it is dropped and
``ALERT_DROPS`` increments. At most one alert is decided in a cycle.

``alert_valid`` is 1 in every cycle in which the queue is not empty, and
``alert_*`` then show the oldest alert. The alert is removed at an edge at
which ``alert_valid`` and ``alert_ready`` were both 1. While ``alert_valid``
is 0 the other alert outputs are undefined. Holding ``alert_ready`` at 0
loses nothing until the queue is full, and then only new alerts are lost.

Control port
------------

The master raises ``ctl_req`` with ``ctl_write``, ``ctl_addr`` and
``ctl_wdata`` stable, and holds them until it sees ``ctl_ack`` at 1. It then
lowers ``ctl_req`` and must wait for ``ctl_ack`` at 0 before the next
request. ``ctl_rdata`` is valid while ``ctl_ack`` is 1 after a read. After a
write it is 0, except after a write to a counter, which returns the value
that the write clears (a change of release 1.2).

The control side copies ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` into
its own flops when it takes a request and keeps them until the core side has
finished and dropped its acknowledge. The core side reads only these copies,
so nothing that the master does after it sees ``ctl_ack``, and no reset of
either side, can change an access in progress.

Timing, with C the ``cfg_clk`` edge at which the control side takes the
request (the first ``cfg_clk`` edge at which ``ctl_req`` is sampled at 1
while the control side is idle):

* the core side sees the request through a two-flop synchronizer and does
  the access at core edge W, the second core edge after the first core edge
  that follows C (so W lies 2 to 3 core cycles after C);
* ``ctl_ack`` rises at ``cfg_clk`` edge C+3;
* after ``ctl_req`` falls and is sampled at 0 at ``cfg_clk`` edge D, the
  core side drops its acknowledge about 3 core cycles later and ``ctl_ack``
  falls at ``cfg_clk`` edge D+3.

A read returns the register's value just before edge W, and so does a write
to a counter.

Resets
------

Each reset pin goes through a two-flop synchronizer in its own domain. The
synchronizer can take one more cycle to see either edge of a reset, which is
the one-cycle uncertainty below.

Core reset
~~~~~~~~~~

The minimum low time of ``core_rst_n`` is 4 ``core_clk`` cycles. The
synchronized reset goes to the top's own logic through one register and to
every engine through two registers of the top (equal for all four) and two
inside the engine.

If ``core_rst_n`` rises between edges k-1 and k:

* a descriptor sampled at edge k+5 or earlier, while reset was low, is
  ignored; one sampled at edge k+6 is accepted or ignored according to the
  synchronizer; from edge k+7 on every descriptor is accepted, on all four
  ports alike;
* the top's own logic leaves reset at edge k+3 (k+4) and ``alert_valid``
  is 0 until then; a control request pending through the reset is served at
  an edge between k+3 and k+5, according to what the request synchronizer
  held when the reset ended;
* if ``core_rst_n`` fell between edges m-1 and m, every descriptor sampled
  at edge m-9 or earlier gets its verdict, descriptors sampled later and
  before the reset ends may lose theirs, and from edge m+8 (m+9)
  ``vrdp_valid`` is sampled 0 until the first accepted descriptor's
  verdict. The verdict output registers of the top follow the engines'
  ``vrd_valid`` and have no reset of their own.

A core reset alone clears the sketches (all written bits), the report
queues, the watch table (all written bits), the alert queue, the counters,
the thresholds (0xFFFF) and ``EPOCH`` (0), and drops every descriptor in
flight. It leaves the control side alone. A control access in progress is
completed after the core leaves reset, from the control side's copies. The
handshake is not disturbed: ``ctl_ack`` rises once for the transfer, stays 1
until ``ctl_req`` has fallen, and then falls. The core side loads its read
data only at the first access of a request and holds it, through a core
reset too, until it has seen the request low, so the read data never
changes while the control side may be taking it. A read cut by a core reset
therefore returns the register's value from before the reset when its first
access landed before the reset, and from after it otherwise. A write can land twice with the same value, which is
harmless because every writable register is set, never stepped, and a
counter clear is repeated only while the counter is still 0 (see `Counter
clears against counted events`_).

Control reset
~~~~~~~~~~~~~

The minimum low time of ``cfg_rst_n`` is 4 ``cfg_clk`` cycles. While the
control side is in reset ``ctl_ack`` is 0 and no request is taken. If
``cfg_rst_n`` rises between ``cfg_clk`` edges j-1 and j, the first request
can be taken at ``cfg_clk`` edge j+2 (j+3).

A control reset alone leaves the core side, its registers and all traffic
alone. A transfer cut by a control reset is abandoned: the core side sees
the request fall and drops its acknowledge, and a write that had already
landed stays. A master that still holds ``ctl_req`` after the reset has its
request taken anew, as a new transfer.

Both resets
~~~~~~~~~~~

Asserted together or in any order, each reset acts as above. Four
``cfg_clk`` cycles are enough for the core side's request and acknowledge to
settle, since they need about 6 core cycles.

At power-up the control side's copies and request hold random values until
the control reset reaches them, at the third or fourth ``cfg_clk`` edge after
``cfg_rst_n`` falls. ``core_rst_n`` must therefore stay low until 4
``cfg_clk`` edges after ``cfg_rst_n`` has fallen, or the core side can do one
access from those random copies as its logic leaves reset.

Throughput
----------

Every port takes one descriptor every core cycle, whatever the addresses, so
verdicts per 1,000 cycles at the slowest port equal the offered load, 1,000
at full load. The watch table takes up to one report a cycle over both
banks, and at most one report every 8 cycles for one entry.
