top-route-05: the top on the final engine
=========================================

The top was rebuilt unchanged on the engine of engine-route-04, whose views
moved with the engine's slew margin. The sign-off command's routing and
clocks checks pass; slack and ir miss::

  fail setup/func/SS: -0.027654 ns (at least 0), u_watch_table.s1_entry[5]$_DFFE_PP_/QN to u_watch_table.s2_ports[0]$_DFFE_PP_/D; 3 of 22184 endpoints miss
  fail hold/func/FF: -0.013893 ns (at least 0), u_watch_table.carry_entry[25]$_DFFE_PP_/QN to u_watch_table.carry_entry[34]$_DFFE_PP_/D; 66 of 22180 endpoints miss
  fail drop/VSS: 2.0336 % (at most 2), 14.2 mV at clkbuf_11_5_0_core_clk (358.992, 235.44)

The setup misses are on the watch table's entry select, the path that
already swung between +56 and -152 ps across placements (top-place-07):
2,560 entry registers spread over the strip's height. A placement region
for them, or the select registered in two steps, is the fix in view. The
hold misses are short register-to-register paths inside the watch
table's pipeline. The flow repairs hold with a 15 ps margin but reads the
routed parasitics once for both corners, and sign-off, which reads them per
corner, finds them 14 ps short at FF. A larger hold margin for the top, or
a hold repair on the routed database as a scripted ECO stage, is the next
step; neither was run. The drop sits at the limit and moved by 0.04 points
between rebuilds; the bump array of the plan (Power, Feed points) gives VSS
54 bumps against 63 for VDD, and evening the two is the first thing to try.

==================  ============  ============
Figure              top-route-04  top-route-05
==================  ============  ============
engine views        route-02      route-04
setup, ps (SS)      +10.2         -27.7
hold, ps (FF)       +12.2         -13.9
VSS drop            1.99%         2.03%
routing             clean         clean
==================  ============  ============
