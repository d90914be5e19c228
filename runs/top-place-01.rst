top-place-01: top logic spilled into the pin margins
=====================================================

The first placement of the top, with the engine's views written from its
clock tree database (engine-cts-01) and ideal clocks at the top, ended with
a WNS of -386.09 ps and a TNS of -179,260.72 ps at the slow corner. The
worst paths were in the watch table and the crossing from the control port::

  -386.1  u_watch_table.s1_entry -> u_watch_table.s2_ports
  -191.5  u_ctl_bridge.access_address -> u_watch_table.written (714 ps bound)
  -233.1  g_report[3].u_report_queue.u_queue.body -> scan_out[1]

Diagnosis: the pin margins run 320 um along the engines, and the placer
filled them with 2,650 cells of the watch table and the report queues once
the east strip reached its density target, so the 512-way selects and the
scan tails spread along the die. The flow also repairs timing only after the
clock tree, so the placed database still had the unrepaired slews
(180 ps at a watch table select).

A descriptor input was also 245 ps short, because the engine's clock tree
database then held about 300 ps of hold buffers on its ``desc_*`` inputs.
The engine's next tree removed them and the path has 93 ps of slack since.

Fix: partial blockages (10% in the margins, 25% in the port column) hold the
strip's logic back during global placement and are lifted before detailed
placement, where the taps under them would fail the legality check. The
placement density is 0.80, since the strip carries nearly all the top's
logic, and setup is repaired once after detailed placement (top-place-02).

==================  =============  =============
Figure              top-place-01   top-place-02
==================  =============  =============
WNS, ps             -386.09        +23.56
TNS, ps             -179,260.72    0
cells in margins    2,650          36
cells in column     839            836
==================  =============  =============

top-place-02 met timing, but the placer put the report queues of engines 0
and 1 south of mid-height (queue 0 around y = 104 um, while engine 0 spans
219 to 285 um) and the watch table north of it, the reverse of the plan's
arrangement.
