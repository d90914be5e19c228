top-place-05: a narrower strip for 64% on the check's measure
=============================================================

The project's floorplan check counts the top's placeable area as the core
less the engines and the channels, halos included, and on that measure the
outline of top-outline starts at 59.9%. To start at 64% there, the east
strip was narrowed from 42.55 to 39.04 um (die 366.606 um wide). Placement
then failed by 700 ps::

  -534.4     4  u_watch_table.s1_entry -> u_watch_table.s2_ports
  -371.8     5  g_report[1].u_report_queue.u_queue.body -> u_watch_table.ports
  -195.8   179  u_ctl_regs.epoch -> u_watch_table.ports

(in a fresh timing session; the flow's own figure was -699.83 ps). The logic
column beside the watch macros shrank to 5.5 um next to the queue regions,
and 1,403 cells besides the port buffers went to the port column (watch
table registers and selects, and the buffers that their long wires took)
and 1,839 to the pin margins.

Decision: the strip stays at 42.55 um (top-place-06). The top then starts at
64.1% counted over its rows and at 59.9% on the check's measure, and is
placed at 61.9% on the latter, inside the check's window.

==================  =============  =============
Figure              top-place-05   top-place-06
==================  =============  =============
east strip, um      39.04          42.55
die, um             366.6 x 288.6  370.1 x 288.6
WNS, ps             -699.83        +20.57
TNS, ps             -27,232.63     0
worst hold, ps      +24.80         +17.85 (ideal clocks)
own cells, um2      n/a            6,042
utilization, check  64.0% (start)  59.9% start, 61.9% placed
==================  =============  =============

top-place-06 met timing with the engine's clock tree views. It is followed
by top-place-07, on the routed engine.
