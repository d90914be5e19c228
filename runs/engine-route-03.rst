engine-route-03: scan enable slew
=================================

The whole sign-off run on engine-route-02 failed only the slew check::

  fail slew/func/SS: 72 pins over; worst row[3].u_row.u_result_delay.stages[176]$_DFFE_PP_/SE 0.4042 ns (at most 0.32)

scan_en is held by case analysis in both modes, so the flow's repair sees no
slew on it. The placement hook lifts the case for one repair, with a margin
for the wires that routing adds; the denser M5 grid of engine-route-02 made
those wires longer, and a 15 ps margin no longer covered them. With 35 ps
the scan enable pins pass. Other nets remain over::

  fail slew/func/SS: 23 pins over; worst rebuffer3113/A 0.3789 ns (at most 0.32)

These are repair buffers placed at placement and stretched by routing
detours. A slew repair on the routed database, as a scripted stage, is the
next step; it was not run.

==================  ===============  ===============
Figure              engine-route-02  engine-route-03
==================  ===============  ===============
pins over slew      72 (404 ps)      23 (379 ps)
setup, ps (SS)      +21.4            +29.0
hold, ps (FF)       +7.4             +8.6
drop                0.54%            passes
routing             clean            clean
==================  ===============  ===============

engine-route-04 then gave every design repair a 20% slew margin
(``SLEW_MARGIN``), since the nets over the limit were repair buffers whose
wires routing had stretched. The sign-off command's electrical, slack,
routing, ir and clocks checks all pass on it: setup +27.0 ps at SS, hold
+5.7 ps at FF, no pin over the slew limit.
