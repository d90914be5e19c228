top-route-08: the watch table after review case WS9, and the first whole run on the final engine
================================================================================================

The RTL fix of review case WS9 (the picked written bit gated by an epoch
change of the same edge) changed the watch table, and the top was rebuilt
from synthesis on engine-route-05. After detailed routing the flow saw two
report-queue head registers short of setup at SS::

  routed   slow  setup   -10.46 ps  hold    30.68 ps      0 endpoints below the hold margin

The path ran from the queue's read index through the body select to
``g_report[3].u_report_queue.u_queue.head[32]``, with three hold cells of
global routing on its end (115 ps). The ECO stage now repairs setup on the
routed wires with cells kept in place, and five resized cells gave +0.11 ps;
hold and slew were left as they were.

The sign-off command's layout checks passed: placement, electrical,
parasitics, slack in both modes at every corner, routing, and the drop on
the new bump array with the top's own power. The watch table's entry select,
which missed by 27.7 ps on top-route-05 and had swung from +56 to -152 ps
across placements, now has two steps of a cycle each: the first
(``s1_entry`` to ``s2_group_ports``) meets with +51 ps at SS, and the worst
endpoint of the merge cycle after it (``s3_ports``, from the bank's read
data) with +52 ps.

Flat timing of the die (make flat-timing) then failed shift hold by 132 ps
at FF and 166 ps at SS, from ``scan_en`` timed on ``cfg_clk`` to the engines'
scan enables. That pairing does not occur in shifting, and the top's shift
constraints now time ``scan_en`` on ``core_clk`` alone; the ECO's shift pass
then started from +2.2 ps at FF instead of -316 ps. Flat timing in ``func``
passed at both corners (setup +6.5 ps at SS, hold +8.9 ps at FF), and the
engines' port flops sat -1.7 to +7.3 ps from the top's flops that trade data
with them at SS and +13.7 to +18.8 ps at FF, inside the 30 ps allowance.

The first whole run of the top on the final engine failed three checks:

* crossings in ``shift``: with ``scan_en`` timed, the reset pins reach their
  synchronizers in ``shift`` too, and had no entry there; the configuration
  now lists them as reset crossings in ``shift``;
* electrical, port buffers: ``scan_en`` switches in ``shift`` and had no
  port buffer, because the flow's port buffering passes over inputs under
  case analysis; the top's scan stitching now adds one beside the pin, as the
  engine's does;
* ir: with the engine's whole run passed, the command counts each engine's
  127 mW at one node at its centre (VDD 25.1%, VSS 17.3% there). See the
  pending list and the README.

Everything else passed, slack, bench, coverage, mutants, power and lvs
among it.
