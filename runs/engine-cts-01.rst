engine-cts-01: first clock tree of the engine, stock builder
============================================================

A first clock tree on engine-place-03 with the flow's own tree builder, to
see where the engine stands before the planned clock structure (pin to the
middle of the strip, matched legs, bank clocks tapped early) is built. Only
the slow corner was loaded.

The tree reached 7,530 sinks through 648 buffers in 10 levels::

  [INFO CTS-0901]  Latency 341.3 - 379.9 ps, skew 38.6 ps, largest slew at a register 45.4 ps, wire 18498 um

With repair right after the tree, the only failing paths were the eight
scan outputs, about 120 ps short each (WNS -126.31 ps, TNS -940.07 ps)::

  row[0].u_row.wr_word[13] -> scan_out[0]     -126.31 ps

Cause: the port budgets are written with the sign-off helper's mean clock
arrival, which gives a plain ``-clock`` until the tree is built. Repair after
the tree therefore still timed the outputs from the ideal edge, and the
scan outputs with their 357 ps budget missed by the tree's latency.

Fix: repair moved into a hook after the tree, which sets the tree as built
and reads the constraints again, so that budgets count from the mean arrival.

==================  =====================  =====================
Figure              repair in the flow     repair in the hook
==================  =====================  =====================
WNS, ps             -126.31                +14.42
TNS, ps             -940.07                0
worst hold, ps      +9.79                  +6.33
design area, um2    13,273                 13,039
SLVT share          n/a                    13.6%
==================  =====================  =====================

Repair added 488 setup buffers, 817 hold buffers and swapped the threshold
of 3,758 cells; SLVT stays at 13.6% of the cells, taps aside.

Not checked: hold at the fast corner (not loaded), the bank clocks' early
tap, the insertion balance between the west and east ends, shift-mode
timing (``scan_en`` is held at 0 in these constraints), global routing.
