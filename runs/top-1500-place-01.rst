top-1500-place-01: the grade's top overflows beside the south watch macros
==========================================================================

This run was made at 667 ps. The grade has since moved to 666 ps, the period
at which its testbench cases can be made (constraints document, section
Speed grades); its figures here are history.

The first layout of the 1.5 GHz grade's top, synthesized from ECO 1's
patched RTL with ``core_clk`` at 667 ps and otherwise the release's
settings, stopped in global routing::

  [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 147% near (342.0, 123.1) um
  [ERROR GRT-0232] Routing congestion too high.

The first global route, before any repair, already counted 21,683 tracks
over capacity, against 497 for the release-1.1 top. The overflow was
vertical, on M3, M5 and M7, in the strip between the queue columns and the
watch macros, over the upper third of the south word macro (x 320 to 370
um, y 80 to 140 um). After the repair the worst path ran 40 ps short on
detoured wires in the watch table's estimator.

Cause
-----

Synthesis gave the same watch table as the release's: 2,048 port-set flops
and 512 written bits, each with its own hold multiplexer (an AO32), read by
eight 64-to-1 selects and written through 512 enables decoded from the
write-back stage's entry register ``s8_entry``. The placements of the two
flop arrays were the same in every run (mean height 62 to 66 um, the south
half). What moved was ``s8_entry``: at 75 um beside the arrays in a layout
of the release-1.1 RTL at 667 ps, at 171 um in the grade's. The enables and
the write data then cross 100 um of strip, and those nets and their repair
buffers took the tracks: the grade's global route had 1,100 more nets over
150 um than the release RTL's at the same period, many of them ending on an
AO32. The nets in the congested cells traced back to the port-set and
written arrays for more than half of the overflow.

Runs that decided it
--------------------

Each variant was placed and globally routed at the slow corner. The count is
that of the first global route, before repair.

=====  =================================================  ==========  =======
Run    Variant                                             Overflow    Usage
=====  =================================================  ==========  =======
--     release-1.1 top, 714 ps (top-route-11)              497         16.6%
a      grade, placement density 0.70 instead of 0.80       35,304      22.5%
b      grade, placement not timing-driven                  18,746      20.3%
c      grade, written bits and port sets alone in a        15,808      28.6%
       column along the strip
d      release-1.1 RTL at 667 ps                           718         16.6%
e      ECO 1's RTL at 714 ps                               4,278       21.6%
f      grade, the release's pins on both levels            19,566      21.5%
g      as f, alert queue region 24 um instead of 40 um     19,216      20.4%
h      as f, the entry path held in the strip's south      351         15.3%
       half (``TOP_WATCH_ENTRY_REGION``)
=====  =================================================  ==========  =======

Runs d and e separate the period from the RTL: the patched RTL alone made
the placer move the write-back register, and the shorter period made it
worse. Runs a, b and g ruled out density, timing weights and the alert
queue's box. Run c held the arrays, which were not the ones that moved.

Fix
---

The regions script now has a region for the watch table's entry path: every
``s1_entry`` to ``s8_entry`` and ``carry_entry`` register, the two group
registers of the read, the port-set registers of stages 3 and carry, and the
written and port-set flops, with the unnamed logic that only they reach. The
region is the strip east of the queue columns below the alert queue, macros
aside. The grade turns it on (``flow/grades/1500mhz.mk``); the release's
layouts are built without it and came out with the same DEF.

With run h's settings the grade's top routed globally with 351 tracks over
capacity and no congestion warning, and its worst path at global route was
-8.3 ps (``s2_entry`` to ``s1_entry``, the entry select's forwarding), with
the descriptor ports to the engines at 0.0 ps and the word macro's read at
+0.5 ps. Detailed routing and the routed-database repair follow in
top-1500-route-01.

Not checked: the variants were judged at global route only, and runs a to
g were not carried further.
