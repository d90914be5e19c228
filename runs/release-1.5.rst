release-1.5: make signoff from a clean checkout of b96a277
===========================================================

The release run of release 1.5. From a clean checkout of commit b96a277 it
built release 1.2, the 1.5 GHz grade and revision B at both levels, then
ECO 2's copy and cases and ECO 2 on the grade's and on revision B's routed
tops, ran the sign-off command whole on all eight configurations with their
figures recorded, then the project's own checks on every product's layouts,
ECO 2's own checks, proofs and new run at both periods, and the hand-off
sets. It took 15,801 s and ended with exit 2.

Verdicts
--------

::

  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine-revb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine-1500mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-1500mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-revb-eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-1500mhz-eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The six configurations of release 1.4 recorded the same figures as before
(the rows of ``runs/signoff.csv`` are unchanged; the file gains the two ECO 2
configurations' rows). Release 1.2's, 1.3's and 1.4's final DEFs kept their
recorded hashes (every file ``OK``).

=========================  ============  ============  ==========  ======  ========  =========
Configuration              setup at SS   hold at FF    power       drop    cells     nets
                                                                           added     rerouted
=========================  ============  ============  ==========  ======  ========  =========
``ssd_top-revb-eco2``      +11.4 ps      +10.0 ps      537.5 mW    1.58%   0         11
``ssd_top-revb`` (start)   +11.4 ps      +10.7 ps      537.5 mW    1.58%   --        --
``ssd_top-1500mhz-eco2``   +3.1 ps       +10.0 ps      553.7 mW    1.63%   2         7
``ssd_top-1500mhz``        +3.1 ps       +10.0 ps      553.7 mW    1.63%   --        --
=========================  ============  ============  ==========  ======  ========  =========

Mutants of the ECO 2 configurations: the draw passes, 86.7% of all and 90.0%
in control logic. Two survivors are in the control side
(``ssd_ctl_bridge``): ``cfg_rst_n`` stuck at 1 in ``ctl_ack``'s reset, and
``take`` stuck at 1 as the copies' load enable; no better test was made for
them in this release (README, Known weaknesses).

The project's own checks
------------------------

Every own check passed on ECO 2's two tops: flat timing of each die, scan
shift of the top and the die, the reset run on the RTL with ECO 2, the
floorplan and Vt-mix checks, the feed points, both proofs of each change
(the changed top equal to the RTL with ECO 2, its start unequal), and
``ack_resets`` in both simulators at 714 ps and 666 ps with its run on the
control side before ECO 2 failing as it must. On release 1.2's layouts every
own check passed.

The run's exit 2 is two of the earlier products' own checks: the flat timing
of the grade and of revision B (their shift sessions) were killed by the
machine's out-of-memory killer, with status 137 and empty logs, while a
trial of CI ran on the same machine. The same two checks were run again on
the same build after the run, alone: both passed (``flat-timing: PASS``,
engines within the 30 ps allowance at both corners). The whole run was not
repeated, for time.
