release-1.3: make signoff from a clean checkout of ed4cced
==========================================================

This run was made at 667 ps. The grade has since moved to 666 ps, the period
at which its testbench cases can be made (constraints document, section
Speed grades); its figures here are history.

``make signoff THREADS=8`` ran from a fresh clone of commit ed4cced in an
empty build folder, in 5,535 s, and ended with exit 0. It built release 1.2
(the engine, the release-1.1 top and ECO 1 on it) and the 1.5 GHz grade
(engine and top), with the release's top beside the grade's engine and the
ECO beside the grade's top. It ran the sign-off command whole on the two
engines side by side and then on the two tops, the grade's study at 714 ps,
the project's own checks on the ECO's and the grade's layouts side by side,
and wrote both hand-off sets::

  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF OPEN ssd_engine-1500mhz (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN ssd_top-1500mhz (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock reads not applicable in the clone, which has no lock folder beside
it. The figures that the four runs recorded equal the committed
``runs/signoff.csv`` line for line.

Release 1.2
-----------

Release 1.2's three final DEFs came out with the hashes of its own run
(``make release12-defs``: engine ae468e52..., release-1.1 top bb735eac...,
ECO 1 ea6a4b5f...), and both of its configurations passed again with the
figures of run release-1.2: the engine +26.0 ps setup and +8.9 ps hold, the
ECO +23.7 ps and +11.1 ps, drop 0.56% and 1.57%.

The grade
---------

Every layout, timing and physical check of both levels passed at 667 ps::

  ssd_engine-1500mhz  figures: period_ns=0.667 setup_slack_ns=0.018247 hold_slack_ns=0.009294 timed_endpoints=43733
  ssd_top-1500mhz     setup_slack_ns=0.008612 hold_slack_ns=0.012316 clock_skew_ns=0.047884 port_skew_ns=0.030832

What stands open is what runs the testbench. Every run stops before its
first cycle::

  fail run/test=workload: BENCH FAIL, after: ERROR: case workload is generated for a 714 ps core clock,
    +period_ns gives 0.667000 ns [open: the locked cases run only at 714 ps: ...]
  fail ssd_engine: build/signoff/ssd_engine-1500mhz/report.json says OPEN [open: the grade's engine run is
    SIGNOFF OPEN on its bench rows above, never PASS, so the top's levels check cannot pass]

The grade's study ran the same checks at 714 ps on the grade's RTL,
netlists and layouts, under names of their own::

  SIGNOFF PARTIAL ssd_engine-1500mhz-714ps: bench 15 of 15, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2, power, ir pass
    figures: bench_latency_cycles=16 bench_throughput_per_kcycle=1000 power_mw=128.71 ir_drop_pct=0.537
    mutants_percent=93.3 control_mutants_percent=95.0
  SIGNOFF PARTIAL ssd_top-1500mhz-714ps: bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, mutants 10 of 10, power, ir pass
    figures: bench_latency_cycles=16 bench_throughput_per_kcycle=1000 power_mw=28.45
    mutants_percent=90.0 control_mutants_percent=100.0

The top's study counts the engines only by their Liberty, so its drop
(0.85%) and power leave the engines' current out. The estimates at 1.5 GHz
(release notes, release 1.3) scale the engine's study and release 1.2's
whole-die figures instead.

The project's own checks
------------------------

All passed on both layouts: flat timing, scan shift of the engine, the top
and the whole die, the four-state reset run on the patched RTL, both
floorplan checks, the Vt mix (grade: engine 15.1% SLVT, top 14.5%), feed
points of the three top configurations, the ECO's removed-cell list,
release 1.2's DEF hashes, the grade's generated files and the withdrawn
shape. Both hand-off sets were written, with manifests of commit ed4cced,
clean. Flat timing of the grade read the sign-off command's extractions::

  func  SS     setup WNS      8.61 ps  TNS        0.00 ps  pass
  func  FF     hold  WNS      9.58 ps  TNS        0.00 ps  pass
  func  SS     u_engine1 port flops minus top flops, mean   -5.3 ps  (allowance 30)  pass
  func  FF     u_engine0 port flops minus top flops, mean   12.3 ps  (allowance 30)  pass

Not run: ``signoff run --release`` on the grade's configurations, which
refuses any open item and so cannot pass while the bench rows stand.
