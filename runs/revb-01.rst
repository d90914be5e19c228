revb-01: revision B's first layouts with spare cells, and their sign-off
=========================================================================

Revision B is release 1.2 laid out anew with spare cells at both levels
(design plan, section Spare cells). This run built both levels in the working
build with ``make TARGET GRADE=revb`` from commit f5a88f5's files, checked
them with the spare check and the project's own checks, and ran the sign-off
command whole on each level.

First layout: the engine's bank clocks
--------------------------------------

The first engine layout routed clean, but its clock tree log gave::

  [INFO FLW-9145] bank clocks: mean register arrival -inf ps, target -inf ps
  [INFO FLW-9146] bank clocks of row 0: 0 delay buffers, mean arrival  246.0 ps,  -inf ps ahead

and the top's tree stopped on the engine's views::

  [ERROR FLW-9251] no slow-corner insertion delay in .../ssd_engine_insertion.txt

The 120 spare flops are registers whose clock pin is tied low, so they have
no clock arrival. The engine's bank clock step, its clock report and the
views' insertion took the mean over every register's clock pin, and one
infinite arrival made the mean infinite. The release's scripts only skipped
an arrival written ``INF``. The three now skip every register without a clock
arrival. The release's engine and the grade's engine, rebuilt with the
change, came out with their recorded DEF hashes (``make release12-defs``,
``make release13-defs``). The top's scripts take registers by clock
(``-clock core_clk``), which leaves the spare flops out already.

Layouts
-------

Both levels then closed with the release's settings. The engine's detailed
route ends with the same 24 markers as the release's, all metal spacing
between the obstructions of abutting banks, and the sign-off command's
routing and DRC checks find no violation in either.

=====================================  ==============  ==============
Figure (the flow's, after the ECO)     release 1.2     revision B
=====================================  ==============  ==============
engine setup at SS / hold at FF (ps)   +18.1 / +8.8    +12.9 / +10.2
engine overflow in global route        42              10
engine design area (um2)               13,288          13,469
top setup at SS / hold at FF (ps)      n/a             +14.9 / +10.8
top overflow in global route           n/a             387
top design area less engines (um2)     n/a             10,358
router markers, engine / top           24 / n/a        24 / 0
=====================================  ==============  ==============

The release's top is ECO 1 on the release-1.1 top, so its flow figures are
not comparable.

Spare check
-----------

``make grade-check-spares GRADE=revb``::

  spare_check: PASS sizing basis: 38374 logic cells checked, smallest margin 6.21 um ... every kind met within 43.79 um (inv last)
  spare_check: PASS area: spare area 116.6 um2, logic area 5726.8 um2, ratio 2.04% (limit 3%)
  spare_check: PASS sizing basis: 37462 logic cells checked, smallest margin 4.15 um at hold7971, every kind met within 45.85 um (and2 last)
  spare_check: PASS area: spare area 165.0 um2, logic area 6498.0 um2, ratio 2.54% (limit 3%)

Every other item passed at both levels (840 and 1,311 spares at their
planned places and FIXED, inputs on their cluster's tie cells, outputs open,
none on a chain, clock or port net). ``make grade-check-spares-bad`` removed
cluster c05 from the engine's DEF, and the check failed on the 56 missing
spares and the cluster's counts.

Sign-off
--------

``signoff run signoff/ssd_engine_revb.toml`` first failed only its record
check, since ``runs/signoff.csv`` had no row for the new configuration.
``make signoff-full-ssd_engine_revb`` and ``make signoff-full-ssd_top_revb``
then recorded them::

  SIGNOFF PASS ssd_engine-revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off command's equivalence, structure, placement, LVS and
electrical checks passed with the spares in, with no ``[[allow]]`` row.
Both proofs of the project's own (``make equiv-engine`` and ``equiv-top``
with ``GRADE=revb``) gave EQUIVALENT, and ``make grade-revb-own-checks``
passed every check: flat timing (setup +10.6 ps at SS, hold +9.7 ps at FF,
engines -20.6 to -4.9 ps at SS and +11.8 to +17.4 ps at FF from the top's
registers), scan shift of the engine, the top and the die, the reset run,
both floorplan checks, the Vt mix, the feed points, the withdrawn shape and
the spare check with its bad input.

These layouts were built in the working build and are not the release's
record, which is the clean run release-1.4.
