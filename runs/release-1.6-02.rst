release-1.6-02: make signoff from a clean checkout of a59a9f6
=============================================================

The release run of release 1.6, repeated on a commit with the floorplan
check's fix (5122ae4). From a clean clone of commit a59a9f6, with an empty
build folder and nothing else running on the machine, ``make signoff`` built
release 1.2, the 1.5 GHz grade and revision B at both levels, ECO 2 and then
ECO 3 on the grade's and on revision B's routed tops, ran the sign-off
command whole on the two products that ECO 3 changes and on their engines
with their figures recorded, then the release's checks, ECO 3's runs and
proofs, the own checks of both changed tops and of their engines, and wrote
both hand-off sets. It took 11,556 s (193 minutes; 00:45 to 03:58 UTC) and
ended with exit 0. The commits after 5122ae4 and up to a59a9f6 add ECO 3's
run on its surviving mutant (ec6d426), give each period's runs their own
folder (d950dad) and change documents and run records.

Verdicts
--------

::

  SIGNOFF PASS ssd_engine-1500mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine-revb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-revb-eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-1500mhz-eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The figures that the run wrote (``build/signoff/signoff.csv``) are byte for
byte those in ``runs/signoff.csv``, so that file is unchanged. The changed
tops' final DEFs are byte for byte those of runs eco3-01 and release-1.6
(SHA-256 beginning 44f3813a079a9a15 for revision B's, 1502a34924c0ebfe for
the grade's). Release 1.2's, 1.3's, 1.4's and 1.5's final DEFs kept their
recorded hashes (every file ``OK``).

=========================  ============  ============  ==========  ======
Configuration              setup at SS   hold at FF    power       drop
=========================  ============  ============  ==========  ======
``ssd_top-revb-eco3``      +11.4 ps      +10.0 ps      537.5 mW    1.58%
``ssd_top-1500mhz-eco3``   +3.0 ps       +10.0 ps      553.7 mW    1.63%
``ssd_engine-revb``        +22.5 ps      +9.1 ps       127.3 mW    0.54%
``ssd_engine-1500mhz``     +14.1 ps      +9.1 ps       131.0 mW    0.55%
=========================  ============  ============  ==========  ======

The mutant draws of both changed tops pass as in run release-1.6 (86.7% of
all and 90.0% in control logic by the design's own bench), with the same
survivors: two counter mutants of ECO 1, ``take`` stuck at 1 in the
control side (ECO 2's) and ``served || core_ack`` stuck at 0 (ECO 3's, which
the sign-off command's bench cannot show, since it runs without the
crossing check).

The project's own checks
------------------------

Every own check that ``make signoff`` runs passed:

* the release's checks: release 1.2's to 1.5's DEF hashes, the grade files,
  the case sums (96 release cases, 121 of ECO 1 and its testbench, byte for
  byte), the withdrawn shape and the grade's cases at 666 ps;
* ECO 3's runs: ``rdata_resets``, ``clear_resets`` and ``ack_resets`` in
  both simulators at 714 ps and at 666 ps on the RTL with ECO 3, all
  ``PASS``; ``rdata_resets`` on the core side before ECO 3 failing as it must
  with 9 crossing errors at 714 ps and 6 at 666 ps (as in runs eco3-01 and
  release-1.6; for example "core_rdata changed 33 ps before the edge that
  loads ctl_rdata, less than one core period"), and on the mutant with
  ``served`` never set failing in the same way (9 and 6);
* on each changed top: flat timing of the die, scan shift of the top and of
  the die, the four-state reset run on the RTL with ECO 3, the floorplan check (on the grade with ECO 3's
  register listed off the chains by name), the Vt mix, the proof of the
  changed top against the RTL with ECO 3 (EQUIVALENT) and its bad input, the
  top with the new select's ``served`` input tied to 1 (NOT-EQUIVALENT);
* on each engine: scan shift, the floorplan check and the Vt mix; on
  revision B also the spare check of its engine and of its top before the
  ECOs, and the check's bad input (a removed cluster, caught); the spare
  check is not run on revision B's tops with ECO 2 or ECO 3;
* both hand-off sets written (``build/revb/handoff-eco3``,
  ``build/1500mhz/handoff-eco3``), each naming commit a59a9f6.

=====================  =============  =============
Flat timing, func      setup at SS    hold at FF
=====================  =============  =============
revision B with ECO 3  +10.60 ps      +9.69 ps
the grade with ECO 3   +9.14 ps       +9.09 ps
=====================  =============  =============

Run conditions
--------------

The run had the machine to itself. It took 30 minutes longer than run
release-1.6 (163 minutes), whose first half shared the machine with part of
CI; the longer time was not looked into.
