top-place-03: placement regions pushed unnamed logic away
=========================================================

To put the plan's arrangement into the strip, placement regions were added:
each engine's report queue, settings registers and verdict output registers
in a column along that engine's east edge, the alert queue beside the alert
pins at mid-height and the control port under the north pins. With the
members taken by name, the first run met timing (WNS +24.90 ps), and the
next one, on a netlist changed only in the estimator, failed by 811 ps::

  -811.1     5  g_report[1].u_report_queue.u_queue.body -> g_report[1].u_report_queue.u_queue.head
  -758.5    10  u_engine2 -> g_report[2].u_report_queue.u_queue.head
  -443.2     4  u_watch_table.s1_entry -> u_watch_table.s2_ports

The failing path ran from a queue entry at x = 330 um through 20 buffers to
the west port column and back::

  g_report[1]...body[990]     329.89  171.72
  rebuffer7325                 99.90  287.01
  _42046_ (OA332, the read select)  5.56  158.49
  g_report[1]...head[72]      333.40  150.93

Diagnosis: synthesis leaves the logic between registers unnamed, so the
queues' read selects were in no region. The placer keeps every cell that
belongs to no region out of all regions, and with the strip full it put
them in the port column and the margins.

Fix: an unnamed cell joins a region when the cells it shares nets with lie
in that region or are unnamed too; a named register outside the regions
keeps it free, and wide nets and port nets are not looked at. Each region
is then sized for its cells at 70% density. A queue's region grew from
1,311 to about 2,380 cells (605 um2, 13.0 um wide).

==================  ================  ================
Figure              top-place-03      top-place-04
==================  ================  ================
WNS, ps             -811.06           +18.56
TNS, ps             -33,220.81        0
worst hold, ps      n/a               +27.41 (ideal clocks)
cells in column     1,072             839
==================  ================  ================

In top-place-04 every report queue lies in its engine's band (queue 0
between 223 and 275 um, 10th to 90th percentile), the alert queue between
136 and 160 um beside the alert pins, and the control port in the top 8 um.
The watch table's logic has no region and spreads over most of the strip's
height (10th to 90th percentile 11 to 247 um); only its macros sit at
mid-height.

The rule for joining a region goes by instance names (a name without a dot
counts as unnamed), so a synthesis that names its cells otherwise would
weaken it.
