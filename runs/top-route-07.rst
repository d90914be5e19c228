top-route-07: the top on the engine that holds its outputs
==========================================================

Rebuilt on engine-route-05 and its views, unchanged otherwise. On the
routed wires the flow saw func met at both corners before any ECO::

  func
  routed   slow  setup     1.02 ps  hold    27.24 ps      0 endpoints below the hold margin
  routed   fast  setup   157.71 ps  hold    10.24 ps      0 endpoints below the hold margin
  shift
  routed   slow  setup    92.80 ps  hold  -276.50 ps   1583 endpoints below the hold margin
  round1   slow  setup    92.80 ps  hold    27.24 ps      0 endpoints below the hold margin

In ``shift`` the new ``scan_en`` timing found its tree far too fast for
hold at the scan enables, and seven buffers on its branches mended it. The
sign-off command's layout checks (placement, electrical, slack, routing,
ir) then passed slack in both modes at every corner, and the drop on the new
bump array, but failed slew on 33 scan enable pins::

  fail slew/func/SS: 33 pins over; worst vrd_estimate_out[37]$_DFFE_PP_/SE 0.3542 ns (at most 0.32)

One repair buffer drove all 33. ``func`` holds ``scan_en`` constant, so the
flow's timer reports no slew on that net there; ``shift`` does. The ECO
stage now runs a design repair with the layout's 20% slew margin in every
pass that finds a pin over its limit, and a setup repair with cells kept in
place when setup is short on the routed wires (top-route-08).

=========================  ===============  ===============
Figure                     top-route-06     top-route-07
=========================  ===============  ===============
hold, ps (FF, flow)        -38.0            +10.2
hold endpoints missing     728 (flow)       none (sign-off)
setup (sign-off)           not run          passes
VSS drop (sign-off)        not run          passes
slew (sign-off)            not run          33 pins over
=========================  ===============  ===============
