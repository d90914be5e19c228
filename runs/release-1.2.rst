release-1.2: make signoff from a clean checkout of 9cfd394
==========================================================

``make signoff THREADS=8`` ran from a fresh clone of commit 9cfd394 in an
empty build folder, in 3,435 s, and ended with exit 0. It built the engine,
the release-1.1 top and ECO 1 on it, ran the sign-off command whole on the
engine and on the ECO's configuration, and then every check of the project's
own on the ECO's layout::

  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock reads not applicable in the clone, which has no lock folder beside
it; in the working tree it passes. The clone's release-1.1 top has the same
DEF as the working tree's (SHA-256 bb735eac...), and so has the ECO's
(ea6a4b5f...).

The ECO's run
-------------

::

  PASS  frozen       7 of 7 items passed, 126 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: cells_added=751 cells_removed=140 cells_resized=0 cells_moved=0 nets_rerouted=2790
  figures: ... power_mw=535.84 period_ns=0.714 setup_slack_ns=0.023722 hold_slack_ns=0.011086 ...

The goals hold: 751 cells added (at most 1,010), 140 removed (at most 140),
0 moved (at most 0), 2,790 nets routed again (at most 3,400). Setup is
+23.7 ps at SS and hold +11.1 ps at FF, the drop 1.57%, the clock skew
47.2 ps and the port skew 31.7 ps. Coverage is 100% of lines and branches
with the three new runs; 27 of 30 mutants and 20 of 20 in control logic were
caught.

The project's own checks
------------------------

All passed: flat timing, scan shift of the engine, the top and the whole die,
the four-state reset run on the patched RTL, both floorplan checks, the Vt
mix of both final netlists (engine 8.0% SLVT, ECO 9.1%), feed points of both
top configurations, the ECO's removed-cell list, the withdrawn shape, and the
hand-off set from the ECO's database (manifest of commit 9cfd394, clean).

Flat timing in this run read an extraction of its own, because the list of
extractions did not know the command's name for the ECO's runs
(``ssd_top-eco1``); it passed, with setup +20.3 ps at SS and the engines
+19.9 to +22.5 ps from the top's registers at FF. With the list mended
(commit a20b981, which changes no built file) it was run again in the same
clone on the command's extraction, as release 1.1's flat timing was::

  func  SS     setup WNS     23.86 ps  TNS        0.00 ps  pass
  func  FF     hold  WNS      8.93 ps  TNS        0.00 ps  pass
  func  SS     u_engine1 port flops minus top flops, mean   -12.0 ps  (allowance 30)  pass
  func  FF     u_engine3 port flops minus top flops, mean   15.0 ps  (allowance 30)  pass

The two extractions put the engines' balance about 10 ps apart at FF.

Release bars
------------

``signoff run --release`` was applied in the working tree, to layouts with
the same DEF, one configuration after the other::

  SIGNOFF PASS ssd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ssd_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

There the lock passes, and the record check finds the figures within 2% of
those that this run wrote to ``runs/signoff.csv``.
