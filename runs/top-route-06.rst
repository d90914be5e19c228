top-route-06: the two-step entry select, and a strip out of room
================================================================

The top was rebuilt on the RTL with the watch table's entry select in two
steps (reason: top-route-05) and with delay cells ahead of the engines'
clock pins (engines -3.5 to -9.2 ps against the top's port registers after
the tree). Placement met setup with +14.2 ps at SS. Global routing then
overflowed in a band across the east strip at y = 120 to 140 um, between
engine 2's report queue and the watch macros::

  [INFO GRT-9011] Tightest area (342.0, 122.0) (344.3, 124.3) um: 112% of what detailed routing can fill; 0.4% of the die is above 100%.

The congestion report puts 457 of its 512 edges there. On the global routes
the tree's arrival at the top's registers spread from 442-480 ps (tree
stage) to 488-589 ps, and engine 2's port registers fell 86 ps behind the
engine's. Hold repair found 3,706 failing endpoints and stopped::

  [WARNING RSZ-9913] No room was found in the rows for more hold cells.

A count of the hold cells by the register they feed showed 1,888 on the
report queues' body registers and 222 on their heads, all of which take
the engines' ``rpt_*`` outputs straight from the pins, eight registers a
bit. After detailed routing and the new ECO stage the flow still saw
fast-corner hold at -38.0 ps on 728 endpoints, of which the ECO could mend
few (no room), with the strip at 90% of its rows.

The fix was put at the cause: the engine now holds ``vrd_*`` and
``rpt_*`` 40 ps past its own clock, one delay cell a bit inside the engine
(engine-route-05), instead of eight in the strip.

=========================  ===============  ===============
Figure                     top-route-05     top-route-06
=========================  ===============  ===============
entry select, setup (SS)   -27.7 ps         met at placement
setup, ps (SS, flow)       n/a              +19.5 routed
hold, ps (FF, flow)        n/a              -38.0 routed
hold endpoints missing     66               728 (flow)
=========================  ===============  ===============

No sign-off run was made on this layout.
