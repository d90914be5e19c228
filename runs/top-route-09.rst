top-route-09: scan_en buffered at its pin, a bump on every strap
================================================================

The top was rebuilt from placement with a port buffer on ``scan_en``
(top-route-08's whole run failed the port-buffer check), and the sign-off
configuration gained the reset crossings of ``shift`` and the bump array of
119 bumps a rail. A whole run of the sign-off command passed every check it
finished, crossings, electrical, slack, gatesim, power, lvs, mutants and
clocks among them, and left the drop open under its tool row::

  OPEN  ir           0 of 2 items passed, 694 s
        fail drop/VDD: 19.356 % (at most 2), 135 mV at u_engine2 (166.428, 106.797)
        fail drop/VSS: 13.254 % (at most 2), 92.8 mV at u_engine0 (166.428, 250.125)

The run was stopped in its design-rule check, because flat timing of the
die on this layout failed the clock balance at SS::

  func  SS     u_engine2 port flops minus top flops, mean   -36.7 ps  (allowance 30)  FAIL
  func  SS     u_engine3 port flops minus top flops, mean   -38.9 ps  (allowance 30)  FAIL

At the tree stage the engines had sat within -5.1 to +7.1 ps of the top's
registers on estimated wires; routing slowed the top's tree at SS and left
engines 2 and 3 early. Flat timing otherwise passed: setup +22.4 ps at SS,
hold +8.9 ps at FF, and the engines 9.8 to 12.5 ps late at FF. The top's ECO
now trims each engine's clock on the extracted wires (top-route-10).

Drop with the engines' current spread over their supply crossings (make
ir-spread; top cells at the workload's 12.6 mW)::

  ==========  ==================  ==================
  Rail        63 bumps a rail     119 bumps a rail
  ==========  ==================  ==================
  VDD         2.42%               1.54%
  VSS         2.49%               1.55%
  ==========  ==================  ==================

The first column is the array of top-route-08 read on this layout.
