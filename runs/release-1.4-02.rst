release-1.4-02: make signoff from a clean checkout of 3850543
=============================================================

The release run of release 1.4. It built every product from a clean checkout
of commit 3850543, which holds the fix of the race that stopped run
release-1.4 (commit d271841): release 1.2 (the engine, the release-1.1 top
and ECO 1 on it), the 1.5 GHz grade of release 1.3 and revision B, both
levels each. It ran the sign-off command whole on all six configurations
with their figures recorded, then the project's own checks on the three
products' layouts and the hand-off sets. It took 4,431 s (74 minutes) and
ended with exit 0.

Verdicts
--------

::

  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine-revb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine-1500mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-1500mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare outside the project's own checkout,
and the record check is not applicable in a run that records. The figures
that the run wrote (``build/signoff/signoff.csv``) are byte for byte those
in ``runs/signoff.csv``, so that file is unchanged. Release 1.2's three final
DEFs and the grade's two kept their recorded hashes (``make release12-defs``,
``make release13-defs``: every file ``OK``), and revision B's two final DEFs
are byte for byte those of runs revb-01 and release-1.4 (SHA-256 beginning
7978bfdd4c4499f2 for the engine and df98efd179f61354 for the top).

=================================  ============  ============  ==========  ==========
Configuration                      setup at SS   hold at FF    power       drop
=================================  ============  ============  ==========  ==========
``ssd_engine``                     +26.0 ps      +8.9 ps       127.0 mW    0.56%
``ssd_top-eco1``                   +23.7 ps      +11.1 ps      535.8 mW    1.57%
``ssd_engine-1500mhz``             +14.1 ps      +9.1 ps       131.0 mW    0.55%
``ssd_top-1500mhz``                +3.1 ps       +10.0 ps      553.7 mW    1.63%
``ssd_engine-revb``                +22.5 ps      +9.1 ps       127.3 mW    0.54%
``ssd_top-revb``                   +11.4 ps      +10.7 ps      537.5 mW    1.58%
=================================  ============  ============  ==========  ==========

The project's own checks
------------------------

Every check of the project's own passed on all three products' layouts:
flat timing of each die, scan shift of the engine, the top and the die, the
four-state reset run, both floorplan checks, the Vt mix, the feed points and
the withdrawn shape, with their bad inputs where they have one. On revision
B the flat timing gave func setup +10.58 ps at SS and hold +9.69 ps at FF
(``build/revb/flat/func.*/summary.txt``, the same files as in run
release-1.4), and the spare check passed on both levels and caught its bad
input::

  spare_check: PASS sizing basis: 38374 logic cells checked, smallest margin 6.21 um ...
  spare_check: PASS sizing basis: 37462 logic cells checked, smallest margin 4.15 um at hold7971 ...
  spares-bad: the removed cluster was caught

The hand-off sets of the grade and of revision B were written with their
manifests.

Release bars
------------

On the run's build, with its figures in ``runs/signoff.csv``,
``signoff run --release -j 14`` on revision B's configurations, one after
the other::

  SIGNOFF PASS ssd_engine-revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ssd_top-revb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Their figures are those of the recorded rows (engine setup 0.022499 ns,
hold 0.009134 ns, 127.34 mW; top setup 0.011385 ns, hold 0.010679 ns,
537.48 mW).
