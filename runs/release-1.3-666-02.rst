release-1.3-666-02: make signoff from a clean checkout of 37d06c3
=================================================================

Run release-1.3-666 left one of the project's own checks failing on the
grade: flat timing of the die found engine 2's port registers clocked
32.3 ps before the top's registers that trade data with them at the slow
corner, against the allowance of 30 ps. Commit 8b1c63e changes how the
grade's top ECO trims the engines' clocks, and this run rebuilt everything
from a clean checkout with it.

Cause
-----

The ECO measures each engine as its clock pin's arrival plus the engine's
published insertion, against the mean arrival of the top's registers that
trade data with it, and adds delay cells while the worse corner improves.
The top's side is the mean of the early and late edge, as flat timing
measures it, but the published insertion is the engine's late arrival, which
carries the engine's 5% late derate (291.4 ps at SS, 183.1 ps at FF). The
engine's side was therefore 13.9 ps too late at SS and 8.7 ps at FF. Read
against flat timing of run release-1.3-666, the ECO's figures before its
trim were off by 8 to 11 ps at SS and 4 to 7 ps at FF on all four engines,
in the same direction. The ECO read engine 2 at -18.7 ps (SS) and 0.0 ps
(FF), and a BUFx2 would have taken it to about +18 / +20 ps, so it left it.

The register set was not the cause: the ECO's set (the report queue's and
the settings' registers of the engine's port) and flat timing's set (the
top's flops at either end of the paths through the engine's ports, 1,288
per engine) gave engine 2 -18.7 and -18.6 ps.

Change
------

The grade's top sets ``TOP_ENGINE_TRIM_MEASURE = flat``: flat timing's
register set, and the engine's insertion taken back to the mean of its early
and late arrival by the derates in the engine's view constraints (a factor
of 1 / 1.05). With that measure the ECO read the four engines at -20.1,
-35.5, -32.5 and -20.4 ps (SS) and +0.1, -8.4, -8.7 and +0.2 ps (FF);
engine 2's -32.5 ps matches flat timing's -32.3 ps.

The release's BUFx2 beyond the report-queue column adds 37 ps at SS and
20 ps at FF. Trimmed with it, engines 1 to 3 went to +1.3, +4.4 and
+16.1 ps at SS, but the paths out of the engines lost the same 37 ps: the
ECO ended at -11.9 ps of setup at SS, on the path from engine 3's report
valid to its drop counter's clock gate (a trial in the working build, not
committed). So the flat measure trims only an engine more than 24 ps off
(``TOP_ENGINE_TRIM_TARGET_PS``), and tries each cell of
``TOP_ENGINE_TRIM_CELLS`` at the same spot, keeping the one that delays the
engine least while it brings both corners within 24 ps::

  engine clock u_engine1/core_clk: with BUFx2_ASAP7_75t_SL -5.1 / +9.2 ps
  engine clock u_engine1/core_clk: with BUFx4f_ASAP7_75t_SL -10.3 / +6.7 ps
  engine clock u_engine1/core_clk: with BUFx2_ASAP7_75t_L +1.3 / +11.6 ps
  engine clock u_engine1/core_clk: with BUFx2_ASAP7_75t_R +11.4 / +15.4 ps
  engine clock u_engine1/core_clk: engine minus top registers -35.5 / -8.4 ps, then -10.3 / +6.7 ps, 1 delay cells
  engine clock u_engine2/core_clk: engine minus top registers -32.5 / -8.7 ps, then -7.2 / +6.5 ps, 1 delay cells

Engines 0 and 3 stay untrimmed. The ECO then ended at +4.41 ps of setup at
SS and +10.18 ps of hold at FF, with no router violation. The release's
measure and trim (``queues``) are unchanged, and release 1.2's DEFs kept
their hashes.

The run
-------

``make signoff THREADS=8`` ran from a fresh clone of commit 37d06c3 in an
empty build folder, in 6,029 s, and ended with exit 0::

  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_engine-1500mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS ssd_top-1500mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock reads not applicable in the clone, which has no lock folder beside
it. The pending list was empty. The grade's top DEF is the one that the
working build made from the same commit (same hash), and release 1.2's three
DEFs passed their hashes (``runs/release-1.2.sha256``). The figures are in
``runs/signoff.csv``; release 1.2's and the grade engine's are those of run
release-1.3-666, the grade top's are new::

  ssd_top-1500mhz  period_ns=0.666 setup_slack_ns=0.003109 hold_slack_ns=0.010042 power_mw=553.71
                   ir_drop_pct=1.629 clock_skew_ns=0.047846 port_skew_ns=0.025425
                   mutants_percent=90.0 control_mutants_percent=100.0
                   bench_latency_cycles=16 bench_throughput_per_kcycle=1000

Every check of the project's own passed on release 1.2's and on the grade's
layouts: flat timing, scan shift of the engine, the top and the die, the
four-state reset run, both floorplan checks, the Vt mix (grade SLVT 11.8%
and 18.7%), feed points, the ECO's removed-cell list, release 1.2's DEF
hashes, the grade's generated files, the cases' sums at 714 ps, the grade's
cases against the generator and the withdrawn shape; both hand-off sets
were written.

Flat timing of the grade, on the sign-off command's extractions::

  func  SS     setup WNS      9.14 ps  TNS        0.00 ps  pass
  func  FF     hold  WNS      9.09 ps  TNS        0.00 ps  pass
  func  SS     u_engine0 port flops minus top flops, mean   -16.8 ps  (allowance 30)  pass
  func  SS     u_engine1 port flops minus top flops, mean   -9.9 ps  (allowance 30)  pass
  func  SS     u_engine2 port flops minus top flops, mean   -10.8 ps  (allowance 30)  pass
  func  SS     u_engine3 port flops minus top flops, mean   -20.6 ps  (allowance 30)  pass
  func  FF     u_engine0 port flops minus top flops, mean   3.8 ps  (allowance 30)  pass
  func  FF     u_engine1 port flops minus top flops, mean   9.5 ps  (allowance 30)  pass
  func  FF     u_engine2 port flops minus top flops, mean   5.2 ps  (allowance 30)  pass
  func  FF     u_engine3 port flops minus top flops, mean   1.7 ps  (allowance 30)  pass

Engine 2 went from -32.3 to -10.8 ps at SS and from -7.7 to +5.2 ps at FF;
the worst path out of the engines is engine 3's report valid to its drop
counter's clock gate at +9.1 ps (+6.2 ps in run release-1.3-666). Flat
timing of release 1.2's ECO read its own extractions and gave run
release-1.2's figures (+23.9 ps setup at SS, +8.9 ps hold at FF, engines
-12.0 to +0.7 ps at SS).

Against run release-1.3-666 the grade's top gained 0.45 ps of setup
(+2.66 to +3.11 ps) and 0.09 ps of hold (+9.95 to +10.04 ps), and its clock
skew fell from 49.1 to 47.8 ps; power and drop are unchanged (553.7 mW,
1.63%).

Release bars
------------

``signoff run --release`` was applied to the grade's two configurations on
this build, with this run's figures in ``runs/signoff.csv`` (as committed in
79acd28), one after the other::

  SIGNOFF PASS ssd_engine-1500mhz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ssd_top-1500mhz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check found the figures those that this run wrote, and the top's
levels check read this run's engine report.
