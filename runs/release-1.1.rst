release-1.1: make signoff from a clean checkout of commit cf60656
=================================================================

``make signoff`` was run on a fresh clone of commit cf60656 with an empty
build folder, eight threads. It rebuilt both levels from synthesis to GDS
and their views, ran the sign-off command whole at each level with the
figures recorded, and then every check of the project's own. It ended
without error after 60 minutes. Both layouts came out as the same DEF as
the working build's (engine-route-06, top-route-11)::

  SIGNOFF PASS ssd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ssd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
        pass drop/VDD: 1.5734 % (at most 2), 11 mV at u_engine2 (165.78, 106.797)
        pass drop/VSS: 1.1024 % (at most 2), 7.72 mV at clkbuf_11_5__f_core_clk (366.93, 218.16)

The lock check has nothing to compare in a clone outside the project's
working tree, so it reads not applicable there. It passes in the working
tree, where the release bars were applied to the same layouts::

  SIGNOFF PASS ssd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ssd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The recorded figures were moved into the build before the hand-off was
written, so the hand-off manifest names the commit clean::

  # Queanbeyan-SSD hand-off, commit cf60656f7a2c7874b814c1dcaee0dfe019c9db5d

The figures, as the two runs wrote them, are the ``runs/signoff.csv``
committed after the run.

=======================  ==================  ==================
Figure                   ``ssd_engine``      ``ssd_top``
=======================  ==================  ==================
setup (SS)               +26.0 ps            +21.6 ps
hold (FF)                +8.9 ps             +11.3 ps
power, workload          127.0 mW            535.8 mW (die)
drop, VDD and VSS        0.56%, 0.50%        1.57%, 1.10%
clock skew               32 ps               47 ps
cells                    29,731              27,659 own
coverage                 100% / 100%         100% / 100%
mutants                  28 of 30, 19 of 20  26 of 30, 19 of 20
=======================  ==================  ==================

Flat timing of the die, on the sign-off command's extraction of both
levels::

  func  SS     setup WNS     22.96 ps  TNS        0.00 ps  pass
  func  FF     hold  WNS      8.93 ps  TNS        0.00 ps  pass
  shift SS     setup WNS    129.91 ps  TNS        0.00 ps  pass
  shift FF     hold  WNS      8.93 ps  TNS        0.00 ps  pass
  engines minus the top's registers: -11.9 to +0.9 ps (SS), +9.9 to +15.1 ps (FF), allowance 30

Scan shift of each level and of the whole die, the four-state reset
simulation, the floorplan and scan targets (utilization after routing 65.3%
in the engine and 64.9% in the top), the Vt mix (SLVT 8.0% and 8.7% of the
final netlists), the feed points, the withdrawn-shape check of the build and
of the hand-off set, and the hand-off set itself all passed.

A clean-clone run of the test command (``.ci/run``, empty home folder) on
commit cf60656 passed all 30 steps in 49 minutes, while the top's run under
the release bars shared the machine::

  30 passed, 0 failed
