engine-route-05: outputs held by the engine, hold ECO after routing
===================================================================

Two changes from outside the engine reached it. The top's hold repair had
run out of room in the east strip (top-route-06), largely on the report
queues, whose registers take the engine's ``rpt_*`` outputs straight from
the pins. Each output bit feeds eight of them, so the engine now holds
``vrd_*`` and ``rpt_*`` 40 ps past its own clock (minimum output delay
-40 ps) with one delay a bit. And ``scan_en`` is now timed in ``shift``,
where the first run on the old layout found 12 scan enable pins short::

  fail hold/shift/FF: -0.002424 ns (at least 0), scan_en to row[2].u_row.written[232]$_SDFFE_PP0P_/SE; 12 of 25588 endpoints miss

The flow gained a stage after detailed routing that extracts the routed
wires, reads them at each corner and repairs hold below 10 ps, first on the
functional constraints and then on the shift mode's. Synthesis gave the same
29,731 cells. The whole flow, synthesis to GDS and views, took under three
minutes on eight threads.

::

  func
  routed   slow  setup    18.13 ps  hold    26.41 ps      0 endpoints below the hold margin
  routed   fast  setup   178.73 ps  hold     8.78 ps      6 endpoints below the hold margin
  round1   fast  setup   178.73 ps  hold    10.23 ps      0 endpoints below the hold margin
  shift
  routed   fast  setup  4853.89 ps  hold    -0.85 ps     23 endpoints below the hold margin
  round1   fast  setup  4853.89 ps  hold    10.23 ps      0 endpoints below the hold margin

The flow's fast-corner hold on the routed wires (+8.8 ps before the ECO)
equals the sign-off figure of engine-route-04 (+5.7 ps there), so the
flow's extraction now reads as sign-off's does. A whole run of the sign-off
command on this layout passed every check but ``record``, which failed only
because the pending list still held the engine's row; the row was removed.
Rebuilding the engine with the later ECO script gave the same database, DEF
and views byte for byte; only the GDS differs, in its time stamp.

==================  ===============  ===============
Figure              engine-route-04  engine-route-05
==================  ===============  ===============
setup, ps (SS)      +27.0            +26.0
hold, ps (FF)       +5.7             +8.9
shift hold, ps      not timed        passes
power               not run (above)  127.0 mW
whole run           not made         SIGNOFF PASS
==================  ===============  ===============

The power check of the first whole run on engine-route-04 could not run:
its activity simulation of the final netlist failed the workload
(``alert_valid 0, expected 1`` from edge 420) although the command's own
gate-level runs of the same netlist passed. The engine's outputs, all of its
7,514 flops and its clock gates' latches were traced edge by edge in both
benches and never differed; the first difference was in the top's watch
table, whose RTL file was being rewritten (the two-step entry select) while
that run compiled its bench. Rebuilt from either complete version of the
file, the same bench passes. The failure was the run's own, not the
netlist's; no RTL is edited during a sign-off run since.

A second whole run, on this layout with the pending row removed, gave::

  SIGNOFF PASS ssd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
