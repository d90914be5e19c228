Queanbeyan-SSD release notes
============================

Release 1.6
-----------

Release 1.6 mends the read-data fault of design review case R6 by ECO 3 on
the routed tops with ECO 2 of revision B (1.4 GHz) and of the 1.5 GHz grade.
A core reset that fell after the core had done a read, with the control
side's request still high, made the core do the read again as it left reset
and load ``core_rdata`` up to a core period before the ``cfg_clk`` edge at
which the control side took it, qualified by the acknowledge from before the
reset. With ECO 3 the core side loads its read data at the first access of a
request only and holds it until it has seen the request low, through a core
reset too (interface specification, section Core reset). A read cut by a
core reset returns the value from before the reset when its first access
landed before the reset, and a counter clear done again after a core reset
returns what its first landing cleared. The engines, constraints, outline,
pins, floorplan and every target are unchanged. The read data's crossing
keeps its exception, and its reason now holds through a core reset
(constraints document, section Crossings).

What each product took (run eco3-01):

* Revision B, in metal and vias only: a spare flop on the ``core_ack``
  register's clock net, an AO22, an OR2 and three inverters of cluster c11;
  15 nets routed again, every one of the 75,189 instances with its master,
  place, orientation and status. The cluster keeps 40 of its 48 spares.
* The 1.5 GHz grade: the same register and gates as five new cells,
  legalised among the start's cells, which stay where they are; 9 nets
  routed again.

The new register, ``served``, has no reset, so that a core reset leaves it,
and is off the scan chains. The new run ``rdata_resets`` and the
testbench's crossing check pass on the RTL with ECO 3 and fail on the core
side before it.

Configurations that keep the fault, kept as records: release 1.5's tops
(``ssd_top-revb-eco2``, ``ssd_top-1500mhz-eco2``), which are ECO 3's starts,
and every earlier top. ``make signoff`` now signs off the two products and
their engines and holds the records' DEFs to the hashes of the runs that
signed them off; ``make signoff-records`` signs the records off again.
Release 1.6's run (make signoff from a clean checkout of a59a9f6, run
release-1.6-02, exit 0) gave SIGNOFF PASS on ``ssd_top-revb-eco3`` and
``ssd_top-1500mhz-eco3`` (29 checks passed each; +11.4 ps and +3.0 ps setup
at SS, +10.0 ps hold at FF, 537.5 mW and 553.7 mW, drop 1.58% and 1.63%) and
on both engines, with every own check passing. The first run of the
release, release-1.6 (of a4e5255), gave the same verdicts and figures but
lost one own check: the floorplan check of the grade's changed top counted
the new register as a flop without scan. The check now takes an ECO's flops
off the chains by name (commit 5122ae4).

Release 1.5
-----------

Release 1.5 mends the control-port fault of design review case R5 by ECO 2
on the routed tops of revision B (1.4 GHz) and of the 1.5 GHz grade. A core
reset that cut a transfer after the core had acknowledged it made
``ctl_ack`` fall and rise again within the transfer, and a master that had
seen it fall took the second rise as the acknowledge of its next request,
which was never done. With ECO 2, ``ctl_ack`` is held from its rise while
the control side's request level is 1, so it rises once a transfer, stays 1
until ``ctl_req`` has fallen and falls with ``busy`` (interface
specification, section Core reset); a transfer that no reset cuts sees the
same edges as before. The engines, constraints, outline, pins, floorplan,
clock trees and every target are unchanged.

What each product took (run eco2-01):

* Revision B, in metal and vias only: an AND4 and an OR2 of spare cluster
  c11, 41.1 um from the ``ctl_ack`` register; 10 nets routed again, every
  one of the 75,189 instances with its master, place, orientation and
  status. This is the first fix made on revision B's spares; the cluster
  keeps 46 of its 48 spares.
* The 1.5 GHz grade, which has no spare cells: the same two gates as new
  cells beside the register, legalised among the start's cells, which stay
  where they are; 7 nets routed again.

Both changed tops keep their start's timing at SS (revision B +11.4 ps, the
grade +3.1 ps, by the sign-off command's extraction in the layout checks),
and each is proved equal to the RTL with ECO 2 while its start is proved
unequal to it. The new run ``ack_resets`` and the testbench's new check that
``ctl_ack`` is 0 while no request is raised pass on the RTL with ECO 2 and
fail on the control side before it.

Configurations that keep the fault: ``ssd_top-eco1`` (release 1.2's top),
``ssd_top`` (release 1.1's), and the starts of ECO 2, ``ssd_top-revb`` and
``ssd_top-1500mhz``, kept as records. Release 1.5 is commit b96a277: its
``make signoff`` from a clean checkout (run release-1.5) gave SIGNOFF PASS on
all eight configurations, ``ssd_top-revb-eco2`` and ``ssd_top-1500mhz-eco2``
with 29 checks passed each, and every own check of the two changed tops
passed. The run ended with exit 2 because the flat timing of the grade and of
revision B was killed by the out-of-memory killer while a CI trial shared the
machine; both passed when run again alone on the same build.

Release 1.4
-----------

Release 1.4 adds revision B of the 1.4 GHz product: release 1.2 laid out
anew with spare cells designed into both levels, so that a fix found after
tape-out can be made on the routed databases in metal and vias only.
Function, ``core_clk`` at 714 ps, constraints, outline, pins and pin order,
floorplan, memories and targets are release 1.2's, and both levels are
synthesized from ECO 1's patched copy of the RTL. Releases 1.2 and 1.3 are
unchanged: their final DEFs come out with the hashes that their own clean
runs wrote (``make release12-defs``, ``make release13-defs``).
Revision B's two configurations, ``ssd_engine-revb`` and ``ssd_top-revb``,
give SIGNOFF PASS, and so do the four of releases 1.2 and 1.3, in one
``make signoff`` from a clean checkout of 3850543 (run release-1.4-02, exit
0), with every check of the project's own passing on the three products'
layouts. ``signoff run --release`` passed on both of revision B's
configurations on that run's build. Release 1.4 is commit 3850543. An
earlier run of 3257f84 (release-1.4) gave the same verdicts but lost
release 1.2's top floorplan check to a race between two makes computing one
content key side by side; commit d271841 fixed it.

The spare plan
~~~~~~~~~~~~~~

The design plan's section Spare cells gives the plan in full. Within 50 um
of every standard cell of a level's own logic there are spares for one
change of up to 8 flip-flops and 40 gates. Two worked changes set the mix:
a 4-bit report-enable register at a new address in the top (4 flip-flops
and 31 gates, between the control registers and the report queues) and the
over-threshold flag set at equality in the engine (22 gates at the gather
stage, no flip-flop). Each level has one cluster type with exactly one
change's worth, 48 spares and their tie cells: 4 flip-flops with set and
reset, 4 without, 16 XOR2 in the engine (4 XNOR2 in the top) and the
complex gates, two-input gates, inverters and BUFx4f buffers that the
changes use. Every input is on a tie cell of its cluster (at most 16 inputs
a tie cell), the flops' clock pins included, and the outputs are open. A
placement script queries the free rows after the power grid and puts
clusters where they cover the most free area still uncovered within 42 um,
so the pattern follows each level's logic. The cells of a cluster lie within
5.4 um of its centre.

A reader who had no part in the plan traced both changes through release
1.2's netlists before the first layout with spares (design review, S1 to
S13). Three errors were fixed in the plan: change 2 first put the equality
behind a NOR that takes ``gb_over`` inverted, and a cycle after the compare,
so that a threshold write between the two gave inconsistent verdicts; it now
goes into the D pin of ``gb_over`` from the minimum's D nets. Change 1's
read-back took ``core_rdata``'s enable for a clock gate, where it is a hold
mux, and is now qualified by ``access``. The packing's bound was tightened
so that the 50 um basis holds by construction.

What the spares cost
~~~~~~~~~~~~~~~~~~~~

=====================================  ==================  ==================
Figure                                 release 1.2         revision B
=====================================  ==================  ==================
spare cells, engine / top              none                840 / 1,311
spare area, engine / top               none                116.6 / 165.0 um2
share of the logic's cell area         none                2.04% / 2.54%
utilization, engine / top              65.3% / 65.3%       66.1% / 67.1%
engine setup at SS / hold at FF (ps)   +26.0 / +8.9        +22.5 / +9.1
top setup at SS / hold at FF (ps)      +23.7 / +11.1       +11.4 / +10.7
flat timing, func setup at SS (ps)     +23.9               +10.6
flat timing, func hold at FF (ps)      +8.9                +9.7
engines' port flops from the top's,    -12.0 to +0.7 /     -20.6 to -4.9 /
SS / FF (ps)                           +9.7 to +15.0       +11.8 to +17.4
SLVT share, engine / top               8.0% / 9.1%         10.2% / 12.7%
clock skew, engine / top (ps)          32.4 / 47.2         26.6 / 46.4
power, engine / die                    127.0 / 535.8 mW    127.3 / 537.5 mW
static drop, engine / top (VDD)        0.56% / 1.57%       0.54% / 1.58%
=====================================  ==================  ==================

Release 1.2's figures are run release-1.2's, revision B's run
release-1.4-02's. The spares draw only leakage (their inputs are tied and their
clocks stopped), so power and drop hardly move. The top's setup slack fell
from +23.7 to +11.4 ps: revision B's top is a new layout of the patched RTL,
while release 1.2's top is ECO 1 on the release-1.1 top, and the two are not
the same placement. The engine's own figures, from the same RTL and settings,
moved by a few picoseconds.

How it was checked
~~~~~~~~~~~~~~~~~~

``scripts/spare_check.py`` holds each final DEF to the plan (kinds and
counts of every cluster, every spare fixed where the floorplan put it,
inputs on their cluster's tie cells, outputs open, none on a scan chain,
clock or port net, the sizing basis at every logic cell and the 3% bound)
and fails on the engine's DEF with cluster c05 removed. It runs in
``make signoff`` and in CI. The sign-off command's equivalence, structure,
placement, LVS, electrical and clock checks pass with the spares in and no
``[[allow]]`` row, and so do the project's own proofs, flat timing, scan
shift of each level and of the die, the reset run, the floorplan checks,
the Vt mix, the feed points and the withdrawn shape.

Worked change 2, made in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run, worked change 2 was made on a copy of revision B's
routed engine by changing metal and vias alone (``make grade-spare-change2
GRADE=revb``, run revb-change2-01; design review, S14). The plan's first
mapping, the equality of the minimum ORed into ``gb_over``'s D, routes with
every cell in place but misses setup by 143.9 ps at SS, because the
minimum arrives 57 ps before the end of the cycle; the trial's script
refuses it. The change as made turns the first stage of each pair's compare
chain from "greater" into "greater or equal" at bit 0, with 4 spares of
cluster c01 (an AO21 and an OR2 a pair): 12 nets routed again, every one of
the 87,822 instances with its master, place, orientation and status, the
full route's 24 router violations and no more, setup +10.42 ps at SS and
hold +10.17 ps at FF by the flow's extraction, and the changed netlist
proved equal to the RTL with ``gb_over``'s compares made ``>=``. The design
plan gives both mappings. The trial is not signed off.

Open items
~~~~~~~~~~

* Worked change 1 is traced cell by cell, not made, so the timing of its
  280 um wire is judged only.
* Worked change 2's trial was not run through the sign-off command (no GDS
  of it is written) and was not simulated. Its mapping takes none of the 16
  XOR2 that the first mapping had set in each engine cluster.
* The spare flops are left free of ``dont_touch``. The spare check shows
  that nothing moved or changed them.
* A fix's flip-flops stay off the scan chains, and change 1's reset through
  the set pins adds recovery and removal checks.
* CI's wall time (runs/ci-steps.rst).
* Release 1.2's open items stand for revision B.

Release 1.3
-----------

Release 1.3 adds the 1.5 GHz grade of release 1.2: ``core_clk`` at 666 ps
(1.5015 GHz), with release 1.2's function, die, pins and pin order,
memories and floorplan. Release 1.2 itself is unchanged; its databases come
out with the same DEF hashes (``make release12-defs``). The grade's two configurations,
``ssd_engine-1500mhz`` and ``ssd_top-1500mhz``, give SIGNOFF PASS at
666 ps with the testbench run on the grade's own cases, and pass
``signoff run --release`` too; every check of the project's own passes on
release 1.2's and the grade's layouts (run release-1.3-666-02, ``make
signoff`` from a clean checkout of 37d06c3, exit 0).

The grade's period and its cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target is 1.5 GHz, so the configurations bind ``period_ns`` to at most
0.667. The grade runs at 666 ps because its testbench needs cases made for
its own period, and the model cannot make them at 667 ps, where a core edge
meets a ``cfg_clk`` edge once in every 5,000 cycles (constraints document,
section Speed grades). The testbench is the release's, unchanged.

The case generator and the model take the core period as a setting
(``--core-period-ps``, 714 ps when none is given); ``cfg_clk`` keeps its
period and phase. At 714 ps they still write the release's cases and ECO 1's
byte for byte, and ECO 1's patched testbench is release 1.2's, against sums
taken before the change (``make case-sums``, in CI). At 666 ps eight of the
twelve runs came out as they are. Four stopped on the generator's own
checks that a run still reaches what it was made for, and are re-timed at
the grade's period only, with no check removed or loosened:

* ``overflow`` and ``key_writes`` started 15 cycles later, so every report
  met the other phase of the arbiter's watch banks and the probes missed
  occupancy 7. They now start an odd number of cycles after the last top
  reset edge, as at 714 ps, and are the 714 ps cases moved by 16 cycles.
  ``overflow`` also checks its own intent now.
* ``both_resets`` drew other keys over its longer spans, and a first-cycle
  descriptor that the engines take only with the nominal reset synchronizer
  shared a bucket with the traffic. Its first-cycle sources are now drawn
  clear of the traffic's buckets.
* ``watch_sweep``: with a ``cfg_clk`` cycle of 15 core cycles, the second
  epoch write could no longer be aimed at a grant of port 0's waiting
  report. The search also moves the start of port 0's fill.

ECO 1's power-up holds the core reset until 4 core cycles after the control
reset rises, which is core edge 64 at 714 ps as before and 69 at 666 ps. The
model's unit tests of the top's timing, of the counter clears and of the
generator's clock arithmetic run at both periods. The grade's cases are
``tests/cases-1500mhz``, with a README that says case by case what differs;
ECO 1's are made by ``make grade-1500mhz-cases-eco1``. A review of the change
by a reader who had no part in it found no serious fault; its findings and
fixes are cases G1 to G9 of the design review. All twelve runs pass on the
release RTL at 666 ps, and all fifteen of ECO 1's on its patched RTL, so no
finding of the design came out of the new ratio of the clocks. The
four-state reset run passes at 666 ps too.

What the grade took
~~~~~~~~~~~~~~~~~~~

The grade's constraints are the release's with the period and the
crossings' bounds at 666 ps. Both levels are laid out anew from synthesis
with release 1.3's settings, each level placing its pins where the release's
final DEF has them. By path class, at the slow corner with scan flops, clock
gates, OCV and uncertainty in:

* Engine: every class met with the release's settings, as at 667 ps. At
  global route the closest were the descriptor tag port (+7.6 ps), the
  forwarding loop into the estimator's counts (+9.3 ps) and the estimate
  (+13.2 ps). The SRAM read with its bank select was at +18.6 ps. SLVT
  went from 8.0% to 11.8% (runs engine-1500-01, release-1.3-666).
* Top, watch table: a placement region keeps the entry path in the strip's
  south half (run top-1500-place-01). At 666 ps the source key's pipeline
  then piled up on the alert queue's north edge, between the entry path and
  the word macros, and detailed routing left 158 violations there. The
  key's registers now join the entry path's region (run top-1500-route-02).
* Top, after routing: the third repair pass times the functional
  constraints again after the shift pass (run top-1500-route-01). The
  closest classes at global route, the report queue's read index into its
  head and the watch table's carry stage into stage 1, met after the
  repair.
* Port paths: the descriptor ports into the engines were at -3 to -7 ps at
  global route, and met after routing.
* Clock balance between the levels: the top's ECO trims each engine's clock
  pin against the top's registers that trade data with it. It had measured
  the engine by its published insertion, the late arrival with the 5% late
  derate in it, against the mean of the top's early and late arrivals, so
  it read each engine 8 to 14 ps later than flat timing does; it left
  engine 2 untrimmed, and flat timing found it 32.3 ps early at SS against
  the 30 ps allowance (run release-1.3-666). The grade's ECO now measures as
  flat timing does, trims only an engine more than 24 ps off, and tries a
  short list of cells for the one that delays it least while bringing both
  corners within 24 ps, since the paths out of the engine lose what its
  clock gains (a BUFx2 of the release's on three engines left one such path
  11.9 ps short). Engines 1 and 2 take a BUFx4f SLVT each; flat timing puts
  the engines at -20.6 to -9.9 ps at SS and +1.7 to +9.5 ps at FF (run
  release-1.3-666-02).
* Clock skew: the top's tree keeps about 48 ps (47.8 ps), derived in the
  constraints document (section Speed grades).

No RTL was changed.

=====================================  ==================  ==================
Figure                                 release 1.2         1.5 GHz grade
=====================================  ==================  ==================
period                                 714 ps              666 ps
engine setup at SS / hold at FF (ps)   +26.0 / +8.9        +14.1 / +9.1
top setup at SS / hold at FF (ps)      +23.7 / +11.1       +3.1 / +10.0
flat timing, func setup at SS (ps)     +23.9               +9.1
flat timing, func hold at FF (ps)      +8.9                +9.1
SLVT share, engine / top               8.0% / 9.1%         11.8% / 18.7%
cells, engine (final netlist)          37,713              37,017
cells, top's own (final netlist)       36,208              36,427
utilization, engine / top              65.3% / 65.3%       65.3% / 65.4%
clock skew, engine / top (ps)          32.4 / 47.2         23.5 / 47.8
port skew, top (ps)                    31.7                25.4
engines' port flops from the top's,    -12.0 to +0.7 /     -20.6 to -9.9 /
SS / FF (ps)                           +9.7 to +15.0       +1.7 to +9.5
power, engine on the workload          127.0 mW            131.0 mW
static drop, engine                    0.56%               0.55% (0.56% scaled)
power, die                             535.8 mW            553.7 mW
static drop, top (VDD)                 1.57%               1.63% (1.69% scaled)
=====================================  ==================  ==================

The release-1.2 figures are run release-1.2's, the grade's run
release-1.3-666-02's (its engine is built as in release-1.3-666, with the
same figures). The grade's power and drop come from its own workload at
666 ps. The sign-off command adds each SRAM's power from the limits, which
is the 1.4 GHz figure, so the scaled drops take the SRAMs at 714/666 of it
(2.14 mW a 64x64 bank, 4.82 mW a 256x128, 1.61 mW a 256x32 macro), as the
constraints document derives. Both are inside their 1% and 2%.

Open items
~~~~~~~~~~

* The top's setup slack at 666 ps is small (+3.1 ps at SS); the repair on
  the routed wires stops 5.6 ps short of its own 10 ps margin.
* The ECO's clock trim reads the engine's insertion back to the mean of its
  early and late arrival by one factor of the derates, so the engine's port
  flops (3 ps earlier than its mean register at SS) are not measured as
  such; the trim keeps 6 ps of its 30 ps allowance for that and for the
  difference between its extraction and the sign-off command's.
* The drop with the SRAMs at 1.5 GHz is an estimate, scaled from the sign-off
  command's figures; the command's own drop uses the limits' 1.4 GHz SRAM
  power.
* The third repair pass does not time the shift mode again; the sign-off
  command's slack check times both modes and passed.
* One ``watch_sweep`` source's merge raises no alert, at either period
  (design review, G9).
* Release 1.2's open items below stand for the grade too.

Release 1.2
-----------

Release 1.2 is ECO 1 on the release-1.1 top: the seven statistics counters
can be cleared by a write while traffic runs. The engine is unchanged, and so
is every other function. Both signed-off configurations, ``ssd_engine`` and
ECO 1's ``ssd_top-eco1``, give SIGNOFF PASS, also under the release bars.
The release commit is the one that the README names with its run.

The change
~~~~~~~~~~

A write to ``RPT_DROPS0`` to ``RPT_DROPS3``, ``STALE_REPORTS``,
``ALERT_DROPS`` or ``ALERT_COUNT`` sets that counter to 0 at the write's
edge W, whatever the write data, and returns on ``ctl_rdata`` the value that
it cleared. An event at W is counted after the clear, so the counter reads 1,
and a stopped counter counts again once cleared. The review of the new text,
before the RTL (design review, Counter clears of release 1.2), found that a
write returning 0, as every write did, would lose the events between a read
and the next clear: returning the cleared value closes that. The review also
showed that at power-up the core reset must stay low until 4 ``cfg_clk``
edges after the control reset has fallen, which the interface specification
now requires (Resets, Both resets). The interface specification gives the
rules (Counter clears against counted events).

How the ECO was made
~~~~~~~~~~~~~~~~~~~~

The release-1.1 RTL, testbench, model and scripts stay as they were, and
``make`` still rebuilds the release-1.1 databases. The change is a set of
patches (``eco/eco1``) that make applies to a copy in the build. The ECO is
a scripted stage on the release-1.1 top's routed database (``flow/eco.mk``,
run record top-eco1-01):

* The patched RTL is synthesized with the release's settings.
* A simulation of both netlists finds the database's nets that the patched
  cones can read. Every combination of the control port's address and write
  copies is tried too, because the change shows only on such a write.
* The rest of the changed registers' cones is copied in, and the dead gates
  are swept.
* The new cells are legalised with every start cell fixed in place, and kept
  out of the rows beside the engines. A far read of a start net gets a buffer
  at its driver.
* The touched nets and the nets of the patch's area are routed again.
* The top's routed-database repair then runs in both modes.

The patched counter gates its own clock on the release's enable or the clear
and keeps the release's next count in a level of its own. Synthesis would not
gate a clock on the clear, which comes through the control port's crossing,
and without gates every bit needed its whole incrementer copied.

=================================  ===============  =================
Figure                             release 1.1 top  release 1.2 (ECO)
=================================  ===============  =================
cells added / removed / moved      --               751 / 140 / 0
nets routed again                  --               2,790
setup at SS (ps)                   +21.6            +23.7
hold at FF (ps)                    +11.3            +11.1
static drop, VDD                   1.57%            1.57%
power on the workload (mW)         535.8            535.8
clock skew (ps)                    47.4             47.2
cells of the top's own logic       27,659           28,254
flat timing, setup at SS (ps)      +23.0            +23.9
flat timing, hold at FF (ps)       +8.9             +8.9
=================================  ===============  =================

The figures are those of the sign-off command's whole runs, release-1.1 and
release-1.2, and of ``make flat-timing`` and ``make eco1-flat-timing`` on
them. The frozen check holds ports, pins, pin order, outline, clock tree and
every placed cell of the start; only the 140 removed cells are excepted, and
``scripts/eco_frozen.py`` keeps that list equal to the ECO's own. The goals
on cells added, removed and moved and on nets routed again were set from the
patch step's figures before the sign-off run, and all four are met.

How it was checked
~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout (run release-1.2) built the engine,
the release-1.1 top and the ECO. It ran the sign-off command whole on
``ssd_engine`` and on ``ssd_top-eco1`` and gave SIGNOFF PASS on both. Every
check of the project's own then passed on the ECO's layout: flat timing,
scan shift of the top and of the whole die, the four-state reset run on the
patched RTL, floorplan and scan targets, Vt mix, feed points, the
removed-cell list, and the withdrawn shape. The hand-off set was written from
the ECO's database. The ECO's final netlist is proved equal to the patched
RTL by the project's equivalence check and to the patched netlist by the
sign-off command's. The patched testbench adds ``counter_clear``,
``counter_stop`` and ``clear_resets``, which fail on the release-1.1 RTL at
their first clear, and runs them in both simulators. The release bars
(``signoff run --release``) were applied in the working tree, to layouts with
the same DEF. The ECO's sign-off run drew its mutants from the top's own
logic and the changed modules (27 of 30, 20 of 20 in control). The unchanged
modules are kept out of that draw with their reasons; release 1.1's run
covered them.

Open items
~~~~~~~~~~

Nothing is on the sign-off command's pending list. Besides those of release
1.1 below, these stand:

* ``counter_stop``, which presets the counters near 0xFFFFFFFF by forcing
  them, runs only by make on the RTL, in both simulators. The sign-off
  command's bench holds at most twelve runs and cannot force a register of
  its flattened copy. The three mutants that survive its draw (bits 26 and 27
  of two counters' next count, and one counter's stop) show only near the
  top, and ``counter_stop`` catches each of them in both simulators (run
  eco1-mutants-01, ``make eco1-mutants-counter-stop``).
* The new runs sit beside the twelve in an extra bench, which the sign-off
  command uses for coverage and mutants but not for its bench and gate-level
  runs. A clear cut by a control reset is run at one phase only, and writes
  to the unlisted addresses next to the counters are not run.
* The ECO keeps the start's instance names. The counter bits keep the name
  of an enabled flop, and the proofs pair them with the patched netlist's by
  the stage's own list.
* The matcher's simulation does not prove a match. A wrong one fails the
  equivalence checks, as one did before the control port's copies were
  enumerated (run record top-eco1-01).
* The twelve runs and the four-state reset run of release 1.2 hold the core
  reset low for 64 cycles, as the new power-up order requires, where release
  1.1's held it for 4.

Release 1.1
-----------

Release 1.1 is commit cf60656. It changes the layouts of both levels
and leaves the RTL, the constraints and every target as they were in 1.0.
Both levels give SIGNOFF PASS, also under the release bars, and the design
is signed off.

What changed
~~~~~~~~~~~~

* The engine's abstract gives each M6 supply strap's pin as pieces, one
  centred on each crossing of the top's M7 strap of that net (360 VDD and
  348 VSS pieces). The metal is unchanged. With the old whole-strap pins the
  sign-off command's drop analysis fed every engine at the strap's middle
  and read 19.4% (VDD) and 13.3% (VSS) at the top, the 1.0 release's open
  item. It now reads 1.57% (VDD) and 1.10% (VSS) against 2%.
* The M7 mesh and the engine column are settings that both levels read, and
  the top's flow checks after its grid that every piece sits on a crossing.
* The top's register clock gates move to the middle of their registers and
  are sized up before the tree is built. The top's clock skew fell from 67
  to 47 ps (Timing constraints, section Clock skew).
* The project's own spread-drop check, which had stood in for the command's,
  is removed.
* ``make signoff`` keeps the recorded runs' figures in the build until the
  hand-off set is written, so that the set's manifest names a clean commit.
  The figures are committed afterwards.

How it was checked
~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean checkout of the release commit (run
release-1.1). It rebuilt both levels, ran the sign-off command whole at each
level and then every check of the project's own, as listed for release 1.0
below, less the spread-drop check. Both levels gave SIGNOFF PASS, and every
check of the project's own passed. The release bars (``signoff run
--release``) were applied in the working tree to layouts with the same DEF,
and both levels passed. The top's figures moved a little with the new clock
tree: setup +21.6 ps at SS (1.0: +18.5), hold +11.3 ps at FF (+11.1), flat
timing setup +23.0 ps (+16.5), power 535.8 mW (536.9). The README's table
gives each figure with its run and commit.

Open items
~~~~~~~~~~

Nothing is on the sign-off command's pending list. These weaknesses stand:

* The SRAMs have typical-only timing views, so every figure that rests on
  them is an estimate.
* The top's drop analysis takes each engine as one node, tied to the centres
  of its pin pieces. The drop inside the engine comes from the engine's own
  analysis and is added to the top's (2.1% at worst against 3%).
* The engine's pin pieces line up with the top's mesh only where this top
  places the engine; the top's flow checks that.
* The top's clock skew is 47 ps against the engine's 32 ps, and its balance
  to the engines depends on the corner (engines up to 15 ps late at FF).
* No capture mode is timed, and the top's Liberty view carries ordinary arcs
  on the reset pins.

Release 1.0
-----------

Release 1.0 is commit 3aa0773, the first hand-off of Queanbeyan-SSD, the four-port
superspreader detector, to chip integration. It holds both levels routed on
ASAP7 at 1.4 GHz: the engine (``ssd_engine``), hardened once and placed four
times, and the top (``ssd_top``) with the watch table and its four SRAMs.
The design is not signed off at the top; the one open item is listed below.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the set from a clean checkout: for each level the
routed database, GDS (the top's with the engines' merged in), LEF, Liberty at
the slow, typical and fast corners, the final netlist, SPEF for each corner
and the ``func`` and ``shift`` constraints resolved for other tools, then the
kit set-up script, the runs table, the sign-off figures and a manifest with
each file's checksum and the commit. The integration notes give the outline,
pins, budgets, clocks, reset, scan and power that the chip team needs.

Changes since the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The watch table picks an entry's written bit and port set in two steps, a
  group of 64 entries a register, which took its setup from -27.7 ps to
  +51 ps. The review of that change found a fault of both versions (case
  WS9 of the design review: an epoch written away and back at the edge of
  the pick); it is fixed and covered by the ``watch_sweep`` run.
* The engine holds its verdict and report outputs 40 ps past its clock, so
  the top needs no hold cells on the report queues' inputs.
* A timing ECO stage after routing, at both levels, repairs slew, setup and
  hold on the extracted wires at each corner and in both modes.
* ``scan_en`` is timed in ``shift`` at both levels; the top buffers it at its
  pin.
* The top's clock tree is balanced to the engines' published insertion
  delay; flat timing of the die checks the balance against 30 ps.
* The bump array has a column on every M9 strap of each rail, 119 bumps a
  rail.

How it was checked
~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean checkout of the release commit (run
release-1.0): the sign-off command ran whole at both levels, recorded in the
runs table's sign-off figures, with SIGNOFF PASS for the engine and SIGNOFF
OPEN for the top. Under the release bars (``signoff run --release``) the
engine passes and the top fails on its open item. The project's own checks ran on the same layouts: flat
timing of the die in both modes at SS and FF, scan shift through every chain
of each level and of the die, the four-state reset simulation, the
floorplan and scan targets, the Vt mix, the feed points, the top's drop with
the engines' current spread over their supply crossings, and the
withdrawn-shape check on the build and on the hand-off set. Each of them has
a bad-input run that must fail. The README's table gives each figure with its
run and commit.

Open items
~~~~~~~~~~

* The sign-off command's drop check at the top read 19.4% (VDD) and 13.3%
  (VSS) at one node an engine (release-1.0), while the engine is fed over 360
  VDD and 348 VSS crossings of the top's straps. The item was held open as a
  tool limitation, with the project's own check of the top's drop with the
  current spread over those crossings in its place (VDD 1.54%, VSS 1.55%
  against 2%). Release 1.1 found the cause in the engine's abstract, whose
  pins spanned the whole strap, and closed it.
* The SRAMs have typical-only timing views, so every figure that rests on
  them is an estimate.
