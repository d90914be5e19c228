Design review
=============

The plan was reviewed against the requirements before any design work, by
reads that had no part in writing it and worked concrete cases through it by
hand and by arithmetic. A second review of the plan added cases R1 to R4. Case R5 was found after
release 1.4, and case R6 after release 1.5.
Each fault found is listed with its failing case, its severity, the fix and
the test or run that covers it. The cases that held are listed at the end.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Epoch written 5 to 6 while sources report. Reports of epoch-5
       descriptors reach the watch table after the change, install epoch-5
       registers tagged 6 and raise an alert in epoch 6 for a source that
       sent nothing in it.
     - serious
     - Reports carry ``rpt_epoch``; the watch table drops and counts a
       report whose epoch is not current and sends the report's epoch as
       ``alert_epoch``.
     - testbench runs ``threshold`` and ``epoch_wrap`` (epoch writes while flagged sources report)
   * - DR2
     - Back-to-back descriptors to one bucket, the first in epoch 5, the
       second in epoch 6. The distance-1 loop passes the epoch-5 word on and
       writes it with tag 6.
     - serious
     - The in-flight word is forwarded with its tag and the liveness rule is
       applied after the merge (R2 below widens this to every distance).
     - testbench run ``bursts`` (distances 1 to 4, across an epoch change,
       every row)
   * - DR3
     - A bucket or watch entry untouched for 16 epoch writes carries the
       current tag again and reads as live.
     - serious
     - A written bit per bucket (256 a row) and per watch entry (512) in
       flops, cleared by reset and at every epoch change; the clearing sweep
       and the long reset were dropped.
     - testbench run ``epoch_wrap`` (16 and 17 epoch writes between visits)
   * - DR4
     - Two ports report one source in the same few cycles. The second
       report reads the entry before the first one's write lands, and the
       first merge is lost or the alert repeated.
     - serious
     - Each watch bank reads on its own phase and writes 7 cycles later; a
       report whose entry is in flight waits at its queue head.
     - testbench run ``merge``
   * - DR5
     - Engine clock fed from one end: 145 to 235 ps between the intake and
       output registers, against sign-off's window for port registers.
     - serious
     - Clock from the pin to the middle of the strip and out in matched
       legs; insertion delay published with the views.
     - sign-off clocks check at both levels, flat timing of the die
   * - DR6
     - The 64x64 macro's Liberty charges 1.345 pJ per clock edge with no
       enable condition: 9.5 mW a bank against the stated 2.0.
     - serious
     - Bank clocks gated by their read and write enables, tapped early; the
       watch macros likewise; grids sized for the power sign-off counts.
     - sign-off power and ir checks at both levels
   * - DR7
     - With the engines against the west edge, 836 descriptor pins fall
       inside engine outlines and get no top buffer.
     - serious
     - A top column about 5 um wide along the west edge for port buffers
       and hold cells.
     - sign-off electrical check at the top, floorplan check
   * - DR8
     - Top utilization undefined: 25% counting channels, 84% counting the
       engines as macros.
     - serious
     - The top's own cells and macros over the east strip, the west port
       column and the pin margins; channels routing only.
     - utilization script at each level
   * - DR9
     - FO's bank one-hot selects the mux a cycle late, so three reads in four
       take the wrong bank.
     - minor
     - A copy registered at RA selects the mux.
     - every workload run against the model
   * - DR10
     - An epoch write that steps the epoch is repeated after a control
       reset; a one-cycle control reset leaves an acknowledge with no
       request.
     - minor
     - A write sets the epoch to ``ctl_wdata[3:0]``; minimum control reset
       4 ``cfg_clk`` cycles.
     - testbench run ``cfg_reset`` (each phase of a transfer)
   * - DR11
     - The control port serves a request before the engines leave reset, and
       the first accepting cycle differs between ports.
     - minor
     - Reset reaches the four engines through pipelines of equal depth; the
       interface specification gives the first accepting cycle.
     - testbench runs ``core_reset`` and ``both_resets``
   * - DR12
     - Watch macros had no early clock: 17 ps of hold short at FF on 360
       pins.
     - minor
     - Tapped early as the banks are.
     - sign-off hold at the fast corner
   * - DR13
     - Buses planned on M5, which is vertical.
     - minor
     - West-east buses on M6 over the banks and on M4 and M2 between them.
     - global route overflow and congestion map of the engine
   * - R1
     - Threshold 500. In the row that gives S's smallest estimate, T holds
       the candidate with a register at 16 while S contacts 1,000
       destinations ranked 12 or less. S is over on every verdict and is
       never reported, because the report needed S to be that row's
       candidate.
     - serious
     - A report is sent when ``over`` is set and any row's registers
       changed. The candidate match travels as ``rpt_candidate`` and only
       decides which reports a nearly full report queue keeps.
     - testbench run ``overflow`` and the workload run against the model
   * - R2
     - Bucket B holds a word tagged 5 from 16 epochs ago while the epoch is
       4. D0 (epoch 4) writes B; D2, the first descriptor of epoch 5, reads
       B at distance 2. With forwarding refused on the epoch, D2 reads the
       bank's old word, finds the written bit just set by D0 and the tag
       equal to 5, and uses it.
     - serious
     - Forwarding at distances 1 to 3 by bucket alone, carrying the tag;
       liveness applied after the merge.
     - testbench runs ``bursts`` and ``epoch_wrap``
   * - R3
     - A core reset of 14 ns ends while the control side is in the middle of
       a transfer. The core's cleared synchronizer sees the held request as
       new and captures address and data while the master is changing them.
     - serious
     - The control side copies write, address and data into its own flops
       when it takes a request and keeps them until the core side has
       dropped its acknowledge; the core reads only the copies. A repeated
       access is harmless because every writable register is set, not
       stepped. Minimum resets: 4 core cycles and 4 ``cfg_clk`` cycles.
     - testbench runs ``core_reset``, ``cfg_reset`` and ``both_resets``
   * - R4
     - Port 0 and then port 2 report S; the alert should name ports 0 and 2,
       but the 256x128 and 256x32 words are full and cannot remember port 0.
     - serious
     - ``alert_ports`` is every port merged into the entry in this epoch,
       kept in 2,048 flops beside the written bits.
     - testbench run ``merge``
   * - R5
     - A core reset falls after the core has acknowledged a transfer. It
       clears the core's acknowledge while the request is still high, for
       long enough to be sampled on ``cfg_clk``, and the core does the
       access again as it leaves reset and acknowledges it again, so
       ``ctl_ack``, which followed the synchronized acknowledge, fell and rose
       within one transfer. A master that had seen it fall took the second
       rise as the acknowledge of its next request, which was never done.
     - serious
     - ECO 2: once ``ctl_ack`` is 1 it is held while the control side's
       request level is 1, and it falls with ``busy``, so it rises once a
       transfer and cannot rise again before the next request is taken.
       Made on revision B's routed top in metal only and on the 1.5 GHz
       grade's with new cells.
     - testbench run ``ack_resets`` of ECO 2's copy, and its check that
       ``ctl_ack`` is 0 while no request is raised; both fail on the control
       side before ECO 2
   * - R6
     - A core reset falls a few core cycles after the core has loaded
       ``core_rdata`` for a read and raised its acknowledge, and lasts 20 to
       27 core cycles. The control side has already seen the acknowledge
       enter its synchronizer, but the core leaves reset with the request
       still high, does the read again and loads ``core_rdata`` with the
       register's value after the reset (0xFFFF for a threshold) up to a
       core period before the ``cfg_clk`` edge at which ``ctl_rdata`` takes
       it. The bits that differ are sampled while they change, so the master
       can read a value that is neither the old one nor the new one.
     - serious
     - ECO 3: the core side loads ``core_rdata`` at the first access of a
       request only. A register of its own (``served``, no reset) is set
       once the acknowledge has been 1 and cleared when the request is seen
       low, so a core reset leaves it and the repeated access keeps the read
       data. Made on revision B's routed top with ECO 2 in metal only and on
       the 1.5 GHz grade's with new cells.
     - testbench run ``rdata_resets`` of ECO 3's copy with the testbench's
       check that ``core_rdata`` does not change within one core period
       before a ``cfg_clk`` edge at which ``ctl_rdata`` loads; it fails on
       the core side before ECO 3

Cases that held
---------------

Forwarding at distances 2 to 4 and a read and write of one address at one
edge; the 16-cycle latency at every port; the cross-port register merge with
one element hash; the SRAM read cycle with the early tap (about 100 ps of slack
estimated); the forwarding loop (about 150 ps); fan-out to four rows; hold at
the bank inputs at FF; pin counts on the engine edges; engine area at 62%;
and cell counts against the sign-off capacity of about 110,000 a level.

Entry select of the watch table in two steps
--------------------------------------------

The watch table used to pick an entry's written bit and port set at edge c+2
in one step, a 512-way select over 2,560 flops that missed setup at the top's
layout. Now each group of 64 entries (``w[8:6]``) registers its own pick by
``s1_entry[5:0]`` at edge c+2 (``s2_group_written``, ``s2_group_ports``), and
the group is picked by ``s2_entry[8:6]`` in cycle c+2. The change was
reviewed against the one-step select, with the watch table, the arbiter and
their connection in the top read in full. Cases WS1 to WS8 hold. WS9 is a
fault that the one-step select had as well and that is now fixed, and WS10
was a documentation point, now closed.

All twelve testbench runs pass in both simulators on the changed RTL,
as does the four-state reset run, and ``merge``, ``watch_sweep`` and
``core_reset`` pass from a random start. An induction proof on
``ssd_watch_table`` alone, with its macros and estimator left free, shows
that whenever ``s2_valid`` is 1 the two-step values equal the registers of the
one-step select, from any start state. It fails on a copy that picks the
group by ``s1_entry``. A random run of 200,000 cycles with both versions side
by side (grants in any order, epoch changes, core resets and ``scan_en``)
found no difference at any output. The proof and the side-by-side run were
made for this review and are not among the project's checks. The changed
top has since been synthesized, laid out, proved equal to its RTL and
signed off as far as it goes (run release-1.0).

.. list-table::
   :header-rows: 1
   :widths: 6 34 38 22

   * - Case
     - What could go wrong
     - Outcome
     - Covered by
   * - WS1
     - The two-step pick gives another entry's bit or port set than
       ``written[s1_entry]`` and ``ports[4*s1_entry +: 4]`` of cycle c+1.
     - Holds. The group registers and ``s2_entry`` load at the same edge
       under the same enable, so the group chosen by ``s2_entry[8:6]`` holds
       exactly the one-step values. A select by the wrong cycle's entry, and
       a port set picked by entry bits 7 to 5, each fail four runs.
     - ``merge``, ``watch_sweep``, ``workload``, ``epoch_wrap``
   * - WS2
     - Back-to-back grants to different groups or banks leave a group
       register from an earlier grant in use.
     - Holds. Every grant reloads all eight groups with the new low bits.
       The groups not named by ``s2_entry`` hold picks for other entries and
       are never selected.
     - ``watch_sweep`` (a grant every cycle, banks alternating, all 512
       entries), ``workload``
   * - WS3
     - A commit at edge c+8 of an earlier report lands at edge c+2, the
       edge at which the group registers load, and the pick misses it.
     - Holds. A commit at edge c+2 comes from a grant in cycle c-6, which the
       in-flight check keeps off the same entry. The last same-entry commit
       that can precede the pick lands at edge c and is seen in cycle c+1. A
       commit to another entry at edge c+2 changes a bit at another low index
       or in a group that is not selected.
     - ``merge`` (one entry from four ports), ``overflow``
   * - WS4
     - With ``s1_valid`` low the registers hold, and ``s2_entry`` could
       change while the group registers do not.
     - Holds. Both load only under ``s1_valid`` at the same edge. The picked
       values reach the merge only when ``s2_valid`` is 1, which needs
       ``s1_valid`` in the cycle before, so after a scan shift or from a
       random start the pair is always loaded together before it is used.
       The enable only saves clock power, and the proof also holds with it
       tied to 1.
     - ``core_reset``, runs from a random start
   * - WS5
     - An epoch change between the pick in cycle c+1 and the decision in
       cycle c+7 is not seen.
     - Holds except at edge c+2 (WS9). A change at edge c+1 or earlier
       clears the bits before the pick. A change at edges c+3 to c+7 makes
       the report stale in cycle c+7. At edge c+8 the clear wins over the
       commit's set. The change does not alter any of this.
     - ``epoch_wrap``, ``epoch_bits``, ``watch_sweep`` (two epoch writes
       back to the same tag)
   * - WS6
     - A core reset in mid-flight leaves the group registers in a state
       that a later report uses, or unknown values reach a control output.
     - Holds. The reset clears every valid bit and all written bits. The
       group registers have no reset, as the two registers they replace had
       none, and they reload with ``s2_entry`` before any use.
     - ``core_reset``, ``both_resets``, four-state reset run
   * - WS7
     - The in-flight check or the busy outputs to the arbiter change.
     - Holds. ``busy_valid`` and ``busy_address`` still come from
       ``s2_valid``, ``s2_entry`` and the carry stages, and the arbiter is
       unchanged.
     - ``merge``
   * - WS8
     - Scan, X state or timing of the new registers.
     - Holds by reading, not yet measured. Forty flops replace five and join
       the top's chains, which are stitched by placement and traced from the
       netlist. An unknown ``s2_entry`` gives an unknown pick as before, and
       only before the first grant. The group select enters the merge beside
       the bank data and ahead of the 64-bit key compare. No top run on the
       changed RTL is recorded, and the pending list still carries the setup
       miss of run top-route-05.
     - scan shift run and sign-off timing at the top, once rebuilt
   * - WS9
     - ``EPOCH`` goes from 5 to 6, and report R of port 0 (epoch 5) waits in
       its queue while ports 1 to 3 install and merge the same source into
       its entry in epoch 6. The write back to 5 lands at edge c+2, where c
       is R's grant. The written bit and the words are taken in cycle c+1
       (epoch 6, bit set), while the stale check in cycle c+2 sees epoch 5,
       which is R's own.
     - Fixed, serious. R merged the epoch-6 registers, port set and level
       into the entry of the new epoch, where the interface specification
       (Watch table pipeline) and the reference model install R alone. The
       one-step select failed in the same way, so the fault predates the
       change. The reason given for the early pick (a report that meets an
       epoch change before its decision is stale) does not hold for a change
       back to the report's own epoch. The trigger is rare but reachable,
       because two epoch writes can land 112 core cycles apart and a report
       can wait about 256 cycles when four ports report one entry. Each
       group's written bit is now loaded as ``written[...] &&
       !epoch_change``, so that a clear at edge c+2 reads as empty. In
       ``watch_sweep`` the writes take effect at edges 2135 and 2261 and
       the report of port 0 is granted in cycle 2259 in bank 1. Without the
       fix its alert at edge 2268 names ports 1111 with estimate 60, where
       0001 and 49 are expected.
     - ``watch_sweep`` (epoch 0 to 1 and back, the second write landing at
       edge c+2 of a waiting epoch-0 report's grant)
   * - WS10
     - The comment above the new registers cites the design plan (Watch
       table) for the two-step pick.
     - Closed. The citation was dropped, and the design plan (Watch table)
       now describes the two-step pick.
     - none needed

Counter clears of release 1.2
-----------------------------

Release 1.2 lets a write clear any of the seven statistics counters
(``RPT_DROPS0`` to ``RPT_DROPS3``, ``STALE_REPORTS``, ``ALERT_DROPS`` and
``ALERT_COUNT``). The new text of the interface specification (Control
registers, Counter clears against counted events) was reviewed before the RTL
by a read that had no part in the change. Each case was worked through the
text by hand, cycle by cycle, with the edges named as the specification names
them and the counted events taken from its sections on the report queues, the
watch table pipeline and the alert queue. Where the text makes a claim about
timing after a reset, the claim was checked against the release-1.1 RTL.
Nothing was simulated. A case holds when the text gives one outcome in which
no event is lost, a read returns the value just before its edge W and nothing
else changes. CC10 is a fault of the design, and CC6 and CC9 are unclear text.
CC7 holds for the counters but shows a gap in the reset text that predates the
release. All four were mended in the text before the RTL was written, and
CC10 also in the design: a write to a counter returns the value that it
clears. The last column names the run of the patched testbench that covers
each case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - Case
     - Failing case
     - Severity or outcome
     - Fix
     - Covered by
   * - CC1
     - ``RPT_DROPS2`` is cleared at W while port 2's queue holds 8 reports
       and engine 2 presents a report in cycle W-1, which is not appended
       and counts at W. The text gives 1 after W, and a read at a later W'
       returns 1 plus the drops at edges W+1 to W'-1. The same holds at
       every port, and with 7 reports held and ``rpt_candidate`` at 0.
     - holds
     - None needed.
     - ``counter_clear``: each port's queue kept full, a clear of its
       ``RPT_DROPS`` alone and at the edge of a drop, then reads
   * - CC2
     - ``STALE_REPORTS`` is cleared at W while a report granted in cycle
       W-8 is found stale in cycle W-1 (its epoch differs from ``EPOCH`` in
       cycle W-6 or W-1) and counts at W. The counter holds 1 after W.
     - holds
     - None needed.
     - ``counter_clear``: reports made stale by an epoch write, a clear of
       ``STALE_REPORTS`` at the edge of a stale report
   * - CC3
     - An alert decided in cycle W-1 is appended at W and counts in
       ``ALERT_COUNT``, or, with ``alert_ready`` held at 0 and 8 alerts
       queued, is dropped at W and counts in ``ALERT_DROPS``. A clear of
       either counter at W leaves it at 1 when its own event falls at W and
       at 0 when the other one's does, and the other counter counts as
       usual.
     - holds
     - None needed.
     - ``counter_clear``: alerts accepted and dropped, clears of
       ``ALERT_COUNT`` and ``ALERT_DROPS`` at the edge of each
   * - CC4
     - A counter that has stopped at 0xFFFFFFFF is cleared at W, once with
       no event at W and once with one. The text gives 0 and 1 after W, and
       counting resumes from there. Note that the release-1.1 counter
       enables its increment only while not saturated.
     - holds
     - None for the text. In the RTL the clear must load the event at W
       whatever the old value, ahead of the stop.
     - ``counter_stop`` (every counter preset three counts below the top
       by the testbench, since traffic cannot reach 2^32 events; run by
       make, not by the sign-off command's bench, see the release notes)
   * - CC5
     - ``core_rst_n`` rises between edges k-1 and k while a clear is in
       progress, with its first edge W before the reset or not yet reached.
       The counter is 0 after the reset, and the clear is repeated at an
       edge between k+3 and k+5. In the RTL the engines leave reset three
       cycles after the top's logic, so the first report is appended at
       edge k+21 (k+22), and at the earliest a report drop counts at k+28 and
       a stale report or an alert at k+29. The repeat therefore finds the counter
       at 0, as the text says. A clear that is the first new access after
       the reset is an ordinary clear.
     - holds
     - None needed.
     - ``clear_resets``: a clear pending through a minimum core reset, and
       one landed before it and repeated, each followed by a read
   * - CC6
     - ``cfg_rst_n`` falls just after the ``cfg_clk`` edge C at which a
       clear was taken. The text says that the clear has landed at W or not
       at all, but not which. In the RTL the request stays at 1 for at least
       one ``cfg_clk`` cycle (14 core cycles), while the core needs 2 to 3,
       so a taken clear always lands unless the core is in reset. The master
       cannot see this at the port. A clear that it repeats after the reset
       clears the counter again, and the events counted between the two
       edges W are never read. A clear as the first access after a control
       reset alone is an ordinary clear, since the counters run through
       that reset.
     - minor (text)
     - Fixed in the text: a clear taken at C lands at its W even when a
       control reset then cuts the transfer, unless the core is in reset,
       one not taken never lands, and the value that a cut clear returned
       is never seen.
     - ``clear_resets``: a clear as the first access after a control
       reset, and a clear cut by a control reset one ``cfg_clk`` cycle
       after it was taken (other phases of the cut are not run)
   * - CC7
     - Both resets are asserted together from a random start, at their
       minimum lengths. The core's logic leaves reset at k+3 before the
       control reset has reached the control side's flops (the third or
       fourth ``cfg_clk`` edge after ``cfg_rst_n`` falls), so the core can
       do one access from their random copies at an edge between k+3 and
       k+5. For the counters this is harmless, because a clear then finds 0
       and no event can count before k+28. A random write can, however,
       leave ``EPOCH`` or a threshold away from its reset value, which
       predates release 1.2.
     - holds for the counters
     - None for the clear. For the other registers, the specification
       (Resets, Both resets) now requires ``core_rst_n`` to stay low at
       power-up until 4 ``cfg_clk`` edges after ``cfg_rst_n`` has fallen.
     - every run of the patched testbench and the four-state reset run
       keep the core reset low until the control reset has settled; the
       twelve runs also pass from a random start in the four-state
       simulator
   * - CC8
     - A clear is requested while another counter is being read. The
       control side takes a request only when idle and after the core's
       acknowledge has dropped, so two accesses are at least 8 ``cfg_clk``
       cycles (about 112 core cycles) apart and never meet. The read
       returns the other counter's value just before its own W, which the
       clear does not touch.
     - holds
     - None needed.
     - ``counter_clear``: a final read of every counter after the clears
   * - CC9
     - A read at W' after a clear at W must return the events at edges W to
       W'-1, the event at W included. The text says that the read returns
       what was counted after the clear's W and that events after W count
       from 0, which reads as leaving out the event at W that the first
       rule counts.
     - minor (text)
     - Fixed in the text: after a clear at W the counter holds the events
       at edges W and later, and a read or clear at W' returns those at
       edges W to W'-1.
     - ``counter_clear``: reads after clears at the edge of an event
   * - CC10
     - The master reads ``RPT_DROPS0`` at W1 and clears it at W2 to start a
       new interval. A write returns 0 (Control port), so the drops at edges
       W1 to W2-1 are removed without ever being read. The two edges are at
       least 112 core cycles apart, and a port that drops every cycle loses
       that many. "No event is lost" holds for the counter but not for the
       count that the master sees, and every counter has the same gap.
     - serious
     - Fixed in the text and the design: a write to a counter returns on
       ``ctl_rdata`` the value just before its W, which is the value that
       the clear removes. A master that adds up what its clears return then
       misses no event. A write to any other register still returns 0.
     - ``counter_clear``, ``counter_stop`` and ``threshold``: the value
       that each clear returns is checked against the model
   * - CC11
     - A clear with ``ctl_wdata`` at 0, all ones or random, with drops on
       all four ports at its W, and writes to ``VRD_THRESHOLD``,
       ``ALERT_THRESHOLD``, ``EPOCH`` and unlisted addresses next to the
       counters (0x000F, 0x0017, 0x1014). The text clears the addressed
       counter for any data and leaves the others taking their events at W,
       and no other write changes a counter.
     - holds
     - None needed.
     - ``counter_clear``: clears with ``ctl_wdata`` at 0 and all ones, and
       a final read of every counter. Writes to the unlisted neighbouring
       addresses are not run.
   * - CC12
     - An ``EPOCH`` write at W clears the written bits, and a set at W is
       lost. An alert decided in cycle W-1 under the old epoch is still
       appended and counted at W, and the reports that the change makes
       stale count from W+1 on. A clear cannot share the edge, because each
       is its own access, so the two opposite rules at W (a set is lost, an
       event is counted) never meet.
     - holds
     - None needed.
     - ``counter_clear`` (an epoch write while alerts and stale reports
       count); the write at exactly edge c+8 of an alert is not run

Cases of the 1.5 GHz grade
--------------------------

The grade runs ``core_clk`` at 666 ps, and the testbench needs cases made for
that period. The case generator and the model were given the core period as
a setting, and four runs were re-timed at the grade's period (see the README
of ``tests/cases-1500mhz``). The diff of the generator, the model, their unit
tests and ECO 1's bench patch, and each re-timed run against the
specification, were read by a reviewer who had no part in the change. Every
finding was worked with a concrete case in a copy of the sources. The
reviewer confirmed that the 714 ps cases come out byte for byte (also from an
ECO 1 copy made from the sources before the change, without the recorded
sums), that no check of the generator was removed or loosened, that each
re-timed run stops with the quoted message when its re-timing is undone, and
that all twelve runs at 666 ps pass the testbench on the release RTL. Not read
in that review: ECO 1's fifteen runs on its patched RTL and the four-state
reset run at 666 ps, which were run afterwards (the release notes, release
1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An odd core period, for example 675 ps. The model keeps the period
       exact, but the testbench makes the clock from a half period in whole
       picoseconds, so it runs at 674 or 676 ps and drifts a picosecond a
       cycle from the model. The generator wrote ``threshold`` at 675 ps
       without complaint, and the release RTL then failed it at edge 605.
     - minor
     - The generator refuses an odd period before it makes any case. Edges
       that coincide were already refused by the model.
     - unit test ``GeneratorTiming.test_odd_period_refused``
   * - G2
     - ``make grade-1500mhz-cases-bad`` alone on a clean build: the folder
       that it compares with is missing, ``diff`` exits 2, and the target
       said "caught". ``case-sums-bad`` without ECO 1's copy: a traceback,
       also taken as "caught".
     - minor
     - Each bad-input target now depends on what it compares with and
       accepts only the expected failure (``diff`` exit 1, or the checker's
       exit 1 with the changed file named).
     - the two targets, run in CI
   * - G3
     - At the commit that added the generator's setting, the grade's
       settings still gave 667 ps, so its new case targets stopped on
       coincident edges at that commit alone.
     - minor
     - None on the current tree: the next commit moved the grade to 666 ps.
       That one commit does not build the grade's cases.
     - ``make grade-1500mhz-cases-check`` on later commits
   * - G4
     - A worker of ``--jobs`` killed by a signal left the run waiting for
       ever, with nothing on standard error. A ``SystemExit`` with no text
       would have counted as success.
     - note
     - The workers run in a process pool that breaks, and stops the run,
       when one dies. Every stop of a case counts as a failure.
     - read; the killed-worker run was made in the review's copy only
   * - G5
     - Every 666 ps file named the command that writes 714 ps cases, and the
       grade's README did not say where core edge 1 is.
     - note
     - The header names ``--core-period-ps 666`` at any period other than
       714 ps (the 714 ps files are unchanged), and the README gives edge 1
       at 0.333 ns.
     - unit test ``GeneratorTiming.test_header_names_the_period``;
       ``make grade-1500mhz-cases-check``
   * - G6
     - The comment on ECO 1's power-up counted from the wrong edge. The
       order itself meets the interface specification (section Both
       resets) at both periods: the core reset is released at core edge 64
       (45.3 ns) at 714 ps and 69 (45.6 ns) at 666 ps, after ``cfg_clk``
       edge 3 (32.5 ns).
     - note
     - The comment now says that the core reset stays low until 4 core
       cycles after the control reset rises at ``cfg_clk`` edge 4.
     - read
   * - G7
     - Nothing tested the generator's own clock arithmetic at 666 ps, and
       the test that the landing moves with the period checks only that it
       is later.
     - note
     - Unit tests of the generator's edge arithmetic at both periods were
       added. The landing test still checks only the direction.
     - ``GeneratorTiming.test_edges``
   * - G8
     - At 714 ps, ``both_resets`` still has a first-cycle source that shares
       a row-1 bucket with a traffic source (pair 1, port 2). No verdict
       depends on it, which the generator's synchronizer check confirms.
     - note
     - None: the 714 ps case must stay byte for byte, and the generator's
       check guards it.
     - the generator's reset-synchronizer check
   * - G9
     - One ``watch_sweep`` source (ports 1, 2 and 3) raises alerts for its
       install and reinstall but not for its merge, at both periods. The
       release's README says that every install and merge raises an alert.
     - note
     - None in this change: it comes from the seed and predates it. Listed
       as a weakness.
     - not covered

Spare cells of revision B
-------------------------

Revision B carries spare cells at both levels (design plan, section Spare
cells). Before the first layout with spares, the plan's section and the
placement script were read against the owner's requirements by a reviewer
who had no part in them. Each worked change was traced cell by cell through
release 1.2's final netlists and DEFs, with parsers of its own, and the mix,
the areas and the placement bound were recomputed. Nothing was simulated or
timed in that review, and the clock-domain check of a patched netlist was
not run. The plan and the script were changed for every finding below before
the first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Change 2 as first planned fed the OR of ``gb_over`` and the equality
       to the loads of ``gb_over`` at GC. The ``gc_report`` gate is a NOR2
       that takes the flop's inverted output, so the report decision was
       inverted: estimate 200, threshold 100 and a changed source gave no
       report.
     - error
     - The change moved to the D pin of ``gb_over`` (S2), which leaves GC
       and its polarities as they are.
     - netlist trace; the plan's table of change 2
   * - S2
     - ``threshold_east`` reloads every cycle, so an equality formed at GC
       uses a threshold one cycle newer than the compare at GB. With the
       threshold written from 100 to 90, the boundary descriptor gave
       over = 1 at estimate 90 and over = 0 at estimate 95.
     - error
     - The equality is formed from the D nets of ``gb_estimate`` and ORed
       into the D pin of ``gb_over``, so both terms read the same threshold.
       The threshold register has only QN, so the equality bits are XORs of
       the true estimate and the inverted threshold, and the engine's
       cluster holds XOR2 cells. The longer GB path is timed with the fix.
     - netlist trace; the plan's table of change 2
   * - S3
     - The plan took ``core_rdata``'s enable for a clock gate. It is a hold
       mux on an ungated leaf, so an AO21 qualified by the address alone
       ORed into the register on every cycle and let the control side's
       address reach a core_clk register outside an access.
     - error
     - ``read_enable`` is ANDed with ``access`` (an AND4 of the top's
       cluster, one input on TIEHI), and the plan describes the hold mux.
     - netlist trace; the plan's table of change 1
   * - S4
     - The synchronized request has only an inverted net, and the planned
       write term left out the reset.
     - weakness
     - ``write_enable`` is the AND2 of ``select`` and the netlist's own
       ``write`` term, which is the RTL's ``write``.
     - netlist trace
   * - S5
     - Every address bit has a true-polarity net, some behind buffers, so
       the OR5, NOR3 and AND3 decode can be built.
     - holds
     - None. The netlist's own zero term of the upper bits could replace
       the OR5s in a real fix.
     - netlist trace
   * - S6
     - The register was worked through reset (0xF), a write to ``0x0003``,
       its read, a write that returns 0, reads of other addresses and the
       cycles between accesses. The set pins bring recovery and removal
       checks on the core reset, and the register is set at random during
       shift, because the reset flop is on a chain.
     - holds
     - The plan states the recovery and removal checks.
     - netlist trace; not simulated
   * - S7
     - Engine 3's ``rpt_valid`` reaches loads 160 to 200 um from cluster
       c00 through repair buffers, so a gate that took them directly would
       drive about 200 um.
     - note
     - The AND2 goes on the engine pin's own net, ahead of the buffers.
     - netlist and DEF trace
   * - S8
     - Two distances were wrong: ``threshold_east`` is 28 um from c01, not
       25, and c03 is 86 um south of c11, not 65. Bit 3's wire is about
       280 um.
     - note
     - Corrected in the plan.
     - cluster and logic positions from release 1.2's DEFs
   * - S9
     - The packing let a cluster reach 7.2 um from its centre, and the
       sampling adds 2.5 um, so the worst case was 42 + 2.5 + 7.2 = 51.7 um,
       over the 50 um basis.
     - weakness
     - Cells are packed by Manhattan distance from the centre and never
       more than 5.4 um from it, which bounds the worst case at 50 um. The
       spare check measures the real distances on each final layout.
     - the spare check
   * - S10
     - With release 1.2's logic positions as a proxy, every logic cell has a
       whole cluster within 48.2 um at both levels.
     - holds
     - None. The spare check on the final layout is the binding test.
     - distance check over all logic cells
   * - S11
     - The mix's counts, tie cells, cluster areas (7.77 and 7.17 um2) and
       shares (2.06% and 2.58%) were recomputed and agree.
     - holds
     - None.
     - LEF sizes and the floorplan trials' listings
   * - S12
     - Dead-logic removal, tie repair and buffer removal run before the
       spares exist, buffer removal and every repair skip ``dont_touch``
       cells, the scan swap runs first and both stitchers take SDFH cells
       only, and fixed cells are written as FIXED.
     - holds
     - None.
     - the flow's scripts and the trials' DEFs
   * - S13
     - The top's placement regions are made after the spares, and c11 and
       c02 lie inside two of them. The reason first given for leaving the
       spare flops free of ``dont_touch`` did not fit a flop whose clock is
       tied.
     - note
     - The plan gives the reason as it stands (the builder's known stop on
       a ``dont_touch`` flop, untried for a tied clock). The placement
       check of the sign-off command judges the fixed spares in regions.
     - the placement check of revision B's top
   * - S14
     - Found after release 1.4's run, when change 2 was made on a copy of
       revision B's routed engine (run revb-change2-01), not in the review
       above. As mapped in S2, the equality of the minimum's D nets arrives
       too late: the change routes with every cell in place but misses setup
       by 143.9 ps at SS. Forming each pair's equality before the select
       and picking it there misses by 8.9 ps, since an OR after the
       release's compare costs about 40 ps on a path with 53.0 ps.
     - error
     - The change goes into the compare: in each pair's chain, the first
       stage's "bit 0 greater" becomes "bit 0 greater or equal", an AO21 and
       an OR2 of cluster c01 a pair. It closes at +10.42 ps setup and
       +10.17 ps hold by the flow's extraction and is proved equal to the
       RTL with the change. The plan's table of change 2 gives both
       mappings. The 16 XOR2 that S2 set in each engine cluster are not
       needed by it; the mix and the layouts stay as signed off.
     - ``make grade-spare-change2`` and its bad input
       (``grade-spare-change2-bad``), ``make grade-spare-change2-equiv``;
       not signed off, not simulated
