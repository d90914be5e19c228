release-1.4: make signoff from a clean checkout of 3257f84
==========================================================

The run built every product from a clean checkout of commit 3257f84:
release 1.2 (the engine, the release-1.1 top and ECO 1 on it), the 1.5 GHz
grade of release 1.3 and revision B, both levels each. It ran the sign-off
command whole on all six configurations with their figures recorded, then
the project's own checks on the three products' layouts and the hand-off
sets. It took 6,855 s (114 minutes) and ended with exit 2.

Verdicts
--------

::

  SIGNOFF PASS ssd_engine-revb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine-1500mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-1500mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare outside the project's own checkout,
and the record check is not applicable in a run that records. The recorded
figures came out equal to those already in ``runs/signoff.csv`` (release 1.2
and the grade as in run release-1.3-666-02, revision B as in run revb-01),
and every final DEF of release 1.2 and of the grade kept its recorded hash
(``make release12-defs``, ``make release13-defs``). Revision B's two final
DEFs are byte for byte those of run revb-01.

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

Every check passed on revision B's layouts: flat timing (func setup
+10.6 ps at SS, hold +9.7 ps at FF; engines -20.6 to -4.9 ps at SS and
+11.8 to +17.4 ps at FF from the top's registers), scan shift of the engine,
the top and the die, the reset run, both floorplan checks, the Vt mix, the
feed points, the withdrawn shape, and the spare check of both levels with
its bad input::

  spare_check: PASS sizing basis: 38374 logic cells checked, smallest margin 6.21 um ...
  spare_check: PASS sizing basis: 37462 logic cells checked, smallest margin 4.15 um at hold7971 ...
  spares-bad: the removed cluster was caught

The grade's checks passed as in run release-1.3-666-02. Of release 1.2's,
every check passed but one::

  /bin/bash: line 1: build/eco1/keys/src.key.in: No such file or directory
  make[2]: *** [flow/eco.mk:25: build/eco1/keys/src.key] Error 1
  signoff: eco1-check-floorplan failed

The three sets of own checks run side by side. Revision B's withdrawn-shape
check called ``make eco1-src`` for its engine's synthesis prerequisite,
because a sub-make does not inherit the caller's ``-o``, and computed the
patched copy's content key at the moment when release 1.2's floorplan check
computed the same key. One make removed the other's temporary file. Run
again alone on the same build, ``make eco1-check-floorplan`` passed (every
item, ``floorplan top: PASS``). Commit d271841 computes each key in files
named by the shell's process number and moves it into place in one step,
and the withdrawn check names the patched copy as built. Key contents are
unchanged, so the fix rebuilds nothing.

The hand-off sets of the grade and of revision B were written with their
manifests.

Release bars
------------

On the run's build, with its figures in ``runs/signoff.csv`` (unchanged, as
above), ``signoff run --release`` on revision B's configurations::

  SIGNOFF PASS ssd_engine-revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ssd_top-revb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

A first attempt of both stopped when the machine's disk filled up
(``No space left on device``) and was run again after the disk was cleared.

What followed
-------------

The run's exit was not 0, so it does not stand as release 1.4's run. A clean
``make signoff`` of commit 3850543, which holds the fix, is run
release-1.4-02: exit 0, the same six verdicts and the same figures.
