release-1.3-666: make signoff from a clean checkout of 3b7f4b3
==============================================================

``make signoff THREADS=8`` ran from a fresh clone of commit 3b7f4b3 in an
empty build folder, in 5,352 s. It built release 1.2 (the engine, the
release-1.1 top and ECO 1 on it) and the 1.5 GHz grade at 666 ps (engine and
top), made ECO 1's cases at 666 ps, ran the sign-off command whole on the two
engines side by side and then on the two tops, the project's own checks on
the ECO's and the grade's layouts side by side, and wrote both hand-off
sets::

  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_engine-1500mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-1500mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock reads not applicable in the clone, which has no lock folder beside
it. The pending list was empty. The run ended with exit 2, because two of the
project's own checks failed (below). The figures that the four runs recorded
are committed in ``runs/signoff.csv``: release 1.2's lines are unchanged, and
the grade's are new.

Release 1.2
-----------

Release 1.2's three final DEFs came out with the hashes of its own run
(``make release12-defs``), and both of its configurations passed with the
figures of run release-1.2: the engine +26.0 ps setup and +8.9 ps hold, the
ECO +23.7 ps and +11.1 ps, power 127.0 mW and 535.8 mW.

The grade
---------

Every check of both levels passed at 666 ps, the bench, coverage, mutants,
gate-level runs, power and drop on the grade's own cases among them::

  ssd_engine-1500mhz  period_ns=0.666 setup_slack_ns=0.01407 hold_slack_ns=0.009093 power_mw=131.05
                      ir_drop_pct=0.546 clock_skew_ns=0.023468 mutants_percent=93.3 control_mutants_percent=95.0
  ssd_top-1500mhz     period_ns=0.666 setup_slack_ns=0.002659 hold_slack_ns=0.00995 power_mw=553.71
                      ir_drop_pct=1.629 clock_skew_ns=0.049122 port_skew_ns=0.026631
                      mutants_percent=90.0 control_mutants_percent=100.0
  both                bench_latency_cycles=16 bench_throughput_per_kcycle=1000

The drops use the limits' SRAM power, the 1.4 GHz figure; scaled to 666 ps
they are 0.565% and 1.69% (constraints document, section Speed grades).

The project's own checks
------------------------

Scan shift of the engine, the top and the whole die, the four-state reset
run (at 666 ps for the grade), both floorplan checks (grade utilization
65.3% and 65.4%), the Vt mix (grade SLVT 11.8% and 18.7%), feed points of the
three top configurations, the ECO's removed-cell list, release 1.2's DEF
hashes, the grade's generated files, the cases' sums at 714 ps, the grade's
cases against the generator and the withdrawn shape all passed. Both hand-off
sets were written, with manifests of commit 3b7f4b3, clean. Two checks
failed.

Flat timing of release 1.2's ECO read the wrong engine::

  flat-spef engine: build/signoff/ssd_engine-1500mhz/parasitics/SS.spef
  func  SS     setup WNS  -1083.41 ps  TNS  -292756.26 ps  FAIL
  func  SS     u_engine0 port flops minus top flops, mean   -123.1 ps  (allowance 30)  FAIL

It took the newest extraction whose folder matched ``ssd_engine*``, and the
grade's engine had finished after the release's. Run release-1.3 had passed
only because the two finished the other way round. Commit 9056506 makes each
flat-timing run read its own configuration's extraction only. The check was
run again on this build from that commit:

::

  flat-spef engine: build/signoff/ssd_engine/parasitics/SS.spef
  func  SS     setup WNS     23.86 ps  TNS        0.00 ps  pass
  func  FF     hold  WNS      8.93 ps  TNS        0.00 ps  pass
  func  SS     u_engine1 port flops minus top flops, mean   -12.0 ps  (allowance 30)  pass
  func  FF     u_engine3 port flops minus top flops, mean   15.0 ps  (allowance 30)  pass
  flat-timing: PASS

These are run release-1.2's figures. The grade's flat timing, run again from
the same commit, read the grade's own extractions and gave the result below
once more.

Flat timing of the grade read its own extractions, and every path meets
666 ps, but the balance between the levels misses its allowance at engine 2::

  func  SS     setup WNS      6.23 ps  TNS        0.00 ps  pass
  func  FF     hold  WNS      9.10 ps  TNS        0.00 ps  pass
  func  SS     u_engine2 flops at its ports        201    431.0    436.4    441.3
  func  SS     u_engine2 top flops trading data   1288    454.4    468.7    490.1
  func  SS     u_engine2 port flops minus top flops, mean   -32.3 ps  (allowance 30)  FAIL
  func  FF     u_engine2 port flops minus top flops, mean   -7.7 ps  (allowance 30)  pass

The other engines are at -18.9 to +6.0 ps at SS and +2.4 to +15.8 ps at FF,
and the shift mode gives the same. The ECO's clock trim had read engine 2 at
-18.7 ps (SS) and 0.0 ps (FF) on its own estimate and left it, since a
BUFx2 beyond the report-queue column adds more at the fast corner than it
takes off at the slow one. The allowance is the engine's port budgets' term,
so the port paths carry it in their budgets; the flat timing's own paths
across the boundary all meet 666 ps (into engines +23.6 ps, out of engines
+6.2 ps at SS). The miss stands open.

Release bars
------------

``signoff run --release`` was applied to the grade's two configurations on
this build, from commit 9056506 with the figures of this run in
``runs/signoff.csv``, one configuration after the other::

  SIGNOFF PASS ssd_engine-1500mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ssd_top-1500mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check found the figures within 2% of those that this run wrote,
and the top's levels check read this run's engine report.

Not done: ``make signoff`` was not run again from a clean checkout after
the flat-timing fix, so no single run shows every project check passing on
release 1.2's layouts, and none could on the grade's while its balance
misses.

Both misses are closed in run release-1.3-666-02 (``make signoff`` from a
clean checkout of 37d06c3, exit 0), with the engine clock trim of the
grade's top ECO measured as flat timing measures it.
