release-1.6: make signoff from a clean checkout of a4e5255
==========================================================

The release run of release 1.6. From a clean checkout of commit a4e5255 it
built release 1.2, the 1.5 GHz grade and revision B at both levels, ECO 2
and then ECO 3 on the grade's and on revision B's routed tops, ran the
sign-off command whole on the two products that ECO 3 changes and on their
engines with their figures recorded, then the release's checks, ECO 3's runs
and proofs, the own checks of both changed tops and of their engines, and
wrote both hand-off sets. It took 163 minutes (9,806 s) and ended with exit 2,
on one own check.

Verdicts
--------

::

  SIGNOFF PASS ssd_engine-revb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine-1500mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-1500mhz-eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-revb-eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The engines recorded the figures of run release-1.5 (their rows of
``runs/signoff.csv`` are unchanged), and the changed tops' final DEFs are
byte for byte those of run eco3-01. Release 1.2's, 1.3's, 1.4's and 1.5's
final DEFs kept their recorded hashes (every file ``OK``).

=========================  ============  ============  ==========  ======  ========  =========
Configuration              setup at SS   hold at FF    power       drop    cells     nets
                                                                           added     rerouted
=========================  ============  ============  ==========  ======  ========  =========
``ssd_top-revb-eco3``      +11.4 ps      +10.0 ps      537.5 mW    1.58%   0         16
``ssd_top-revb-eco2``      +11.4 ps      +10.0 ps      537.5 mW    1.58%   --        --
``ssd_top-1500mhz-eco3``   +3.0 ps       +10.0 ps      553.7 mW    1.63%   5         10
``ssd_top-1500mhz-eco2``   +3.1 ps       +10.0 ps      553.7 mW    1.63%   --        --
=========================  ============  ============  ==========  ======  ========  =========

(The ECO 2 rows, the starts, are run release-1.5's.)

Mutants of both ECO 3 configurations: the draw passes, 86.7% of all and 90.0%
in control logic by the design's own bench. The survivors are two counter
mutants of ECO 1 (caught by ``counter_stop``, run eco1-mutants-01), ``take``
stuck at 1 in the control side (ECO 2's, still without a better test), and
``served || core_ack`` stuck at 0, which never sets ECO 3's register. The
sign-off command's bench runs without the crossing check, which reads RTL
paths, so nothing there shows that mutant. Commit ec6d426 adds
``make eco3-sim-mutant``, which runs ``rdata_resets`` with the check on that
mutant: it fails at 714 ps and at 666 ps with the crossing errors of the core
side before ECO 3 (run after this run, on the working build).

The project's own checks
------------------------

Passed in the run: ECO 3's runs in both simulators at both periods
(``rdata_resets``, ``clear_resets``, ``ack_resets``) and the run on the core
side before ECO 3 failing as it must; flat timing of each die; scan shift of
each changed top and of each die; the reset run on the RTL with ECO 3; Vt mix
and feed points; revision B's floorplan check, proofs (EQUIVALENT, and its
bad input NOT-EQUIVALENT), engine checks and spare check with its bad input;
the withdrawn shape, the grade files, the case sums and the grade's cases.

=====================  =============  =============  ==============
Flat timing, func      setup at SS    hold at FF     engines' skew
=====================  =============  =============  ==============
revision B with ECO 3  +10.60 ps      +9.69 ps       within 30 ps
the grade with ECO 3   +9.14 ps       +9.09 ps       within 30 ps
=====================  =============  =============  ==============

Failed in the run: the floorplan check of the grade's ECO 3 top, on its scan
item::

  FAIL  scan chains  9 chains, flops per chain 1285 1285 1285 1285 1285 1285 1285 1278 72
        (10345 of 10345 scan flops); 1 flops without scan, first u_ctl_regs.served$_DFF_P_

ECO 3's register is a plain flop off the chains on the grade (a spare flop on
revision B, which the check passes by its name), as the change intends. The
check counted it as a flop without scan, since no listing of an ECO's flops
existed. Because the grade's own checks failed, make did not run the grade's
proofs and engine checks that followed them in the same step.

Commit 5122ae4 lets the check take an ECO's flops off the chains by name
(``--off-chain``; a listed name that is no flop without scan fails the item,
tried with a wrong name). On the same build, with that commit, the grade's
floorplan check (``PASS``, the register noted as listed), its proofs
(EQUIVALENT, and the bad input NOT-EQUIVALENT) and its engine checks (scan
shift, floorplan, Vt mix) then passed. The whole run was not repeated, for
time, so the release's own checks are not yet all shown passing in one clean
run.

Run conditions
--------------

Between about 16:41 and 17:15, during the run's build and its engines'
sign-off, a part of CI's steps ran by mistake beside it on the working
build (32 steps, all passed, stopped by hand). The run's DEFs came out the
same as run eco3-01's, and its verdicts are as above.
