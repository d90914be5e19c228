top-1500-route-02: the grade's top at 666 ps, and the source key beside the entry path
======================================================================================

The grade moved from 667 ps to 666 ps, the period at which its testbench
cases can be made (constraints document, section Speed grades). Both levels
were laid out again with release 1.3's settings and nothing else changed.
The engine came through as before (SIGNOFF PASS at 666 ps, below). The top
did not: detailed routing stopped after 18 rounds with 158 violations, and
the repair on the routed wires could not extract the layout::

  Violations left: 26 Short on M6, 14 Lef58EolKeepOut on M3, 12 Lef58EolKeepOut on M5, ...
    16 at ( 343.34 165.74 ) - ( 344.14 166.42 ): more nets than tracks
  [ERROR RCX-0577] 86 faults of the layout; no parasitics are kept.

Cause
-----

The global route already showed it. The first route counted 982 tracks over
capacity against 351 at 667 ps, and after the repair at global route 6,724,
almost all vertical, in one band across the strip at y 150 to 170 um: the
north edge of the alert queue's region, beside the channel between the watch
macros. The clock had been detoured through it: registers of the engine settings
and the report queues were clocked 390 to 457 ps after the source, against
about 95 ps at the engines' pins, and the global route's timing read
-123 ps of setup and -134 ps of hold.

Against the 667 ps layout, the arrays and the alert queue sat where they
were. What had moved was the source key's pipeline in the watch table:
``s1_src``, ``s2_src`` and ``s3_src`` (64 flops each) from about y 190 to
155 um, and the 256 ``carry_src`` flops from 198 to 168 um, onto the alert
region's north edge, while the entry path sat below the alert region in its
own. The key and the entry meet at the word macros and in the compare of
stage 2, so every one of their connections crossed the alert region, and the
free logic piled up against its edge (70% to 100% cell density over 25 um of
strip). The nets in the congested cells were the report queues', the watch
macros' pins, the alert queue's storage and the key's.

Runs that decided it
--------------------

Each variant was placed and globally routed from the same synthesis.

=====  ============================================  ===========  ============  ===============
Run    Variant                                       First route  After repair  Slack at GRT
=====  ============================================  ===========  ============  ===============
--     release 1.3's settings, 667 ps                351          341           -8.3 ps setup
a      release 1.3's settings, 666 ps                982          6,724         -123 / -134 ps
b      as a, alert region 16 um tall instead of 40   1,454        1,550         -13.6 / -8.8 ps
c      as a, the source key's registers in the       876          2,075         -7.0 / +2.1 ps
       entry path's region
d      as c, global-route capacity cut by 45% on     27,035       24,852        -81 / -1.6 ps
       M3, M5 and M7 over the band
=====  ============================================  ===========  ============  ===============

The slack is setup at SS and hold at FF, as the global route's repair reads
them.

Run b only moved the band down with the region's edge, which showed that the
edge itself was the barrier. Run d forced the global route out of the band
and detoured far more than it saved. Run c went through detailed routing
with no violation left.

Fix
---

The regions script can now add the source key's registers (``s1_src`` to
``s3_src`` and ``carry_src``, with the unnamed logic that only they reach)
to the watch table's entry region (``TOP_WATCH_SOURCE_REGION``). The grade
turns it on (``flow/grades/1500mhz.mk``), the release's layouts are built
without it and keep their DEFs (``make release12-defs``). The key then sits
south of the alert queue with the entry path and beside the south word
macro, and the alert queue's data comes in from below.

The repair on the routed wires closed it in the flow's own reading::

  func
  routed   slow  setup    -9.50 ps  hold    36.29 ps      0 endpoints below the hold margin
  round3   slow  setup     5.25 ps  hold    36.20 ps      0 endpoints below the hold margin
  shift
  routed   fast  setup   348.77 ps  hold   -11.01 ps      1 endpoints below the hold margin
  routed   215 pins over their slew limit
  round2   fast  setup   348.77 ps  hold    10.50 ps      0 endpoints below the hold margin
  func again
  round3   slow  setup     3.92 ps  hold    35.18 ps      0 endpoints below the hold margin
  router violations after the ECO: 0, after the full route: 0

The functional passes stop 6 ps short of their 10 ps setup margin. The worst
classes at global route were the report queue's read index into its head
(-21.4 ps) and the watch table's carry stage into stage 1 (-19.8 ps), both
in the strip, which the repair then closed.

=======================================  =================  =================
Figure                                   667 ps (route-01)  666 ps (this run)
=======================================  =================  =================
global route, tracks over capacity       351                876
router violations                        0                  0
setup, ps (SS, flow after the ECO)       +10.0              +3.9
hold, ps (FF, flow after the ECO)        +11.7              +10.5
cells, top's own (final netlist)         37,756             36,422
SLVT share (final netlist)               14.5%              18.7%
=======================================  =================  =================

Not checked here: the variants were judged at global route, and only run c
was carried through detailed routing.
