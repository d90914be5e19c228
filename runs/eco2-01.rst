eco2-01: ECO 2 on revision B's routed top in metal only and on the grade's with new cells
=========================================================================================

The first build of ECO 2 (the control port's acknowledge held through a core
reset; design review, case R5), from the working tree that commit b96a277
then committed, on a build whose release 1.2, grade and revision B DEFs are
byte for byte those of run release-1.4-02 (``make release12-defs``,
``make release13-defs``, and revision B's two now in
``runs/release-1.4.sha256``). Targets: ``make eco2-src``, ``make eco2-sim``,
``make eco2-sim-unmended``, ``make grade-eco2 GRADE=revb`` and
``GRADE=1500mhz``, ``make grade-eco2-layout-signoff`` and
``make grade-eco2-equiv`` for each. Layout steps at 4 threads, the layout
checks at 6. Reports: ``build/GRADE/eco2/eco2.rpt`` and, for the grade,
``eco_func.rpt`` and ``eco_shift.rpt`` beside it.

Timing in the first two sections is the flow's: the change's session
extracts the routed wires before and after the change and times both
corners with the flow's libraries, derating and constraints. The layout
checks' figures are the sign-off command's.

The new run on the RTL
----------------------

``ack_resets`` (ECO 2's generator, at 714 ps): 17,840 core cycles, 160
descriptors, 134 transfers, 40 core resets. On the RTL with ECO 2 it passes
in both simulators. On the same testbench and case with the control side as
it was before ECO 2 it fails, on what it reads back and on the new check::

  ERROR: transfer 16: read of 0000 returned 0000ffff, expected 00001004
  ERROR: transfer 43: read of 0000 returned 0000ffff, expected 0000100d
  ERROR: transfer 46: read of 0000 returned 0000ffff, expected 0000100e
  ERROR: transfer 73: read of 0000 returned 0000ffff, expected 00001017
  ERROR: cfg_clk edge 964: ctl_ack is 1 with no request raised (after transfer 101)
  ERROR: cfg_clk edge 965: ctl_ack is 1 with no request raised (after transfer 101)
  ERROR: cfg_clk edge 995: ctl_ack is 1 with no request raised (after transfer 104)
  ERROR: cfg_clk edge 996: ctl_ack is 1 with no request raised (after transfer 104)
  run ack_resets: 8 errors
  BENCH FAIL

The four lost writes follow a reset falling 15 ns after the take at 4
cycles, 10.5 ns and 15 ns after it at 14 cycles (10.5 ns at 14 cycles is the
case that first showed the fault), and 10.5 ns after it at 20 cycles. The
rises of ``ctl_ack`` with no request follow the resets at 10.5 ns and 15 ns
in the part where the next request waits 3 ``cfg_clk`` cycles. At the other
reset points the run passed on the control side before ECO 2 as well.

Revision B, in metal only
-------------------------

::

  took cluster c11, 41.1 um from the ctl_ack register (Manhattan)
  reset: _14262_, true from u_cfg_reset_sync.stable$_DFF_P_
  busy: _21188_, true from u_ctl_bridge.busy$_DFFE_PP_
  ack: net1222, true from u_ctl_bridge.ctl_ack$_DFF_P_
  request: _21187_, true from u_ctl_bridge.request$_DFFE_PP_
  ctl_ack's D: spare_c11_or20 of _21186_ (B) and spare_c11_and40 (A)
  touched: 10 nets routed again, 0 tie nets left without loads removed
  took 2 spares: spare_c11_and40 spare_c11_or20
  router violations after the change: 0, after the full route: 0
  metal only: all 75189 instances have their master, place, orientation and status
  before   slow  setup    14.78 ps  hold    31.39 ps
  before   fast  setup   152.35 ps  hold    10.84 ps
  after    slow  setup    14.78 ps  hold    31.39 ps
  after    fast  setup   152.35 ps  hold    10.17 ps
  PASS: setup 14.78 ps, hold 10.17 ps at the worst corners

Every net the change reads had a true-polarity net already, so no spare
inverter was taken. The path into ``ctl_ack`` now runs from ``busy`` through
its inverter, ``spare_c11_and40`` and ``spare_c11_or20`` (419.7 ps of a
required 10,013.0 ps at SS, from 296.6 ps through the old AND2). The
final DEF's COMPONENTS section is byte for byte the start's; the 472 lines
that differ are in NETS.

The 1.5 GHz grade, with new cells
---------------------------------

::

  new: eco2_ack_hold_and4 (AND4x1_ASAP7_75t_R)
  reset: _14136_, true from u_cfg_reset_sync.stable$_DFF_P_
  busy: _13279_, true from u_ctl_bridge.busy$_DFFE_PP_
  ack: net1238, true from u_ctl_bridge.ctl_ack$_DFF_P_
  request: _21337_, true from u_ctl_bridge.request$_DFFE_PP_
  new: eco2_ack_d_or2 (OR2x2_ASAP7_75t_R)
  touched: 7 nets, each on a new cell, routed again by the ECO round
  routed   slow  setup     4.41 ps  hold    36.02 ps      0 endpoints below the hold margin
  routed   fast  setup   128.03 ps  hold    10.18 ps      0 endpoints below the hold margin
  round 1: 2 cells added or resized, 7 nets routed again
  round1   slow  setup     4.41 ps  hold    36.02 ps      0 endpoints below the hold margin
  round1   fast  setup   128.03 ps  hold    10.18 ps      0 endpoints below the hold margin
  router violations after the ECO: 0, after the full route: 0

The ECO round ran with margins of zero, so its repairs had nothing to do; the
shift pass found nothing below zero (shift: setup +86.30 ps at SS, hold
+10.52 ps at FF) and ran no round. Against the start's final DEF, the two
new cells are added, two filler cells are gone and one is moved where they
were placed, and no other component differs.

Layout checks of the sign-off command
-------------------------------------

``signoff run ... --only placement,macros,grid,routing,slack,frozen``:

=========================  ======  ==========  ========  ===========  ==========  ======
Configuration              Checks  Cells       Nets      Setup at SS  Hold at FF  Router
                           passed  added,      rerouted                           viol.
                                   removed,
                                   moved
=========================  ======  ==========  ========  ===========  ==========  ======
``ssd_top-revb-eco2``      6 of 6  0, 0, 0     11        +11.4 ps     +10.0 ps    0
``ssd_top-1500mhz-eco2``   6 of 6  2, 0, 0     7         +3.1 ps      +10.0 ps    0
=========================  ======  ==========  ========  ===========  ==========  ======

Both changed tops keep their start's setup slack at SS (revision B +11.4 ps,
the grade +3.1 ps, as in run release-1.4-02); hold at FF is +10.0 ps on
both, against +10.7 ps and +10.0 ps for the starts there. The goals of each
configuration were set from these counts.

Proofs
------

On each product the changed top was proved equal to the RTL with ECO 2,
with the hints of that RTL's synthesis at the product's own settings (exit
0), and the top before the change was found unequal to it (exit 1), which is
the proof's bad input (``make grade-eco2-equiv GRADE=revb`` and
``GRADE=1500mhz``).

Not done in this run
--------------------

* The sign-off command was not run whole on either changed top; that is the
  release run's.
* The new run was not simulated at 666 ps here, nor on either final
  netlist.
* Release 1.2's top (``ssd_top-eco1``) and release 1.1's were not changed.
