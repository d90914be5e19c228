top-route-10: the engines' clocks trimmed on the routed wires
=============================================================

The top of top-route-09 was routed again through the ECO stage, which now
trims each engine's clock on the extracted wires before its repairs. Four
forms of the trim were judged by flat timing of the die (func sessions
only; the release run has all four). The first compared late arrivals, the
engine's pin plus its published insertion against the top's report-queue
and settings registers, and left the engines 14 to 24 ps later than it had
aimed, with an engine output 3.1 ps short of setup at SS::

  func  SS     setup worst path out of   engines    -3.11 ps  u_engine0/u_gather.rpt_src[40]$_DFFE_PP_/QN -> g_report[0].u_report_queue.u_queue.head[146]$_DFFE_PP_/D

The engine's Liberty view times such boundary paths a little more kindly
than flat timing does, so the top's ECO now keeps 10 ps of setup in hand.
The top's late arrival carries the constraints' 5% late derate all along its
tree, while the engine's pin-plus-insertion figure did not match flat
timing's measure, so the trim now takes the mean of the early and late edge
at both ends, as flat timing does, and the engine's published insertion as
it stands (dividing it by the derate, tried once, left engine 1 37.0 ps late
at FF). The final trim::

  engine clock u_engine0/core_clk: engine minus top registers -9.8 / +13.5 ps, then -9.8 / +13.5 ps, 0 delay cells
  engine clock u_engine1/core_clk: engine minus top registers -18.0 / +9.5 ps, then -18.0 / +9.5 ps, 0 delay cells
  engine clock u_engine2/core_clk: engine minus top registers -30.3 / -5.4 ps, then +4.6 / +14.0 ps, 1 delay cells
  engine clock u_engine3/core_clk: engine minus top registers -31.4 / -5.2 ps, then +3.4 / +14.0 ps, 1 delay cells

================  ============  ============  ============  ============  ============
Flat timing       no trim       late          late, 10 ps   mean / 1.05   mean
                  (route-09)    margin 0      margin        10 ps margin  10 ps margin
================  ============  ============  ============  ============  ============
setup, SS         +22.4 ps      -3.1 ps       +5.0 ps       +13.1 ps      +14.5 ps
hold, FF          +8.9 ps       not run       not run       +8.9 ps       +8.9 ps
engines, SS       -16 to -39    +14 to +24    +21 to +28    -9 to +22     -16 to +9
engines, FF       +10 to +13    not run       not run       +19 to +37    +18 to +21
================  ============  ============  ============  ============  ============

The flow's own figures after the ECO: setup +11.7 ps at SS, hold +10.2 ps at
FF in ``func``, hold +10.2 ps at FF in ``shift``, no router violation. The
whole sign-off runs on this layout are those of the release run
(release-1.0).

The flat figures of the table were made with the flat check's own extraction
of the top, since no sign-off extraction of these layouts existed yet. On
the sign-off command's extraction (release-1.0) the final form reads setup
+16.5 ps at SS and hold +8.9 ps at FF, with the engines -22.7 to +3.9 ps
(SS) and +9.8 to +14.3 ps (FF) from the top's registers.
