release-1.0: make signoff from a clean checkout of commit 3aa0773
=================================================================

``make signoff`` was run on a fresh clone of commit 3aa0773 with an empty
build folder, eight threads. It rebuilt both levels from synthesis to GDS
and their views, ran the sign-off command whole at each level, recording
both in ``runs/signoff.csv``, and then the project's own checks. Both
layouts came out byte for byte the same DEF as the working build's
(engine-route-05, top-route-10).

::

  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN ssd_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
        fail drop/VDD: 19.356 % (at most 2), 135 mV at u_engine2 (166.428, 106.797) [open: tool: ...]
        fail drop/VSS: 13.254 % (at most 2), 92.8 mV at u_engine0 (166.428, 250.125) [open: tool: ...]

The lock check has nothing to compare in a clone outside the project's
working tree, so it reads not applicable there; it passes in the working
tree. The top's design-rule check, levels check and mutants all passed.

=======================  ==================  ==================
Figure                   ``ssd_engine``      ``ssd_top``
=======================  ==================  ==================
setup (SS)               +26.0 ps            +18.5 ps
hold (FF)                +8.9 ps             +11.1 ps
power, workload          127.0 mW            536.9 mW (die)
cells                    29,731              27,659 own, 146,541 in all levels
coverage                 100% / 100%         100% / 100%
mutants                  28 of 30, 19 of 20  26 of 30, 19 of 20
clock skew               32 ps               67 ps
drop                     0.56%               open (tool), own check below
=======================  ==================  ==================

Flat timing of the die, on the sign-off command's extraction of both
levels::

  func  SS     setup WNS     16.50 ps     hold WNS     25.08 ps
  func  FF     setup WNS    151.77 ps     hold WNS      8.93 ps
  shift SS     setup WNS    116.68 ps     hold WNS     25.08 ps
  shift FF     setup WNS    366.85 ps     hold WNS      8.93 ps
  engines minus the top's registers: -22.7 to +3.9 ps (SS), +9.8 to +14.3 ps (FF), allowance 30

The top's drop with each engine's current spread over its supply crossings
(make ir-spread): VDD 1.54%, VSS 1.55% against 2%. Scan shift of each level
and of the whole die, the four-state reset simulation, the floorplan and
scan targets, the Vt mix, the feed points, the withdrawn-shape check of the
build and the hand-off set, and the hand-off set itself all passed, and
``make signoff`` ended without error after 70 minutes. The hand-off
manifest names commit 3aa0773 marked ``-dirty``, because the two whole runs
had rewritten ``runs/signoff.csv`` in the clone by then; that file, as they
wrote it, is the one committed after the run.

A clean-clone run of the test command (``.ci/run``, commit 85eeeb8, which
differs from 3aa0773 only in ``make signoff``) passed all 32 steps in 55
minutes while this run shared the machine.

The release bars (``signoff run --release``) were applied in the working
tree, whose layouts are the same DEF as this run's::

  SIGNOFF PASS ssd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL ssd_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
