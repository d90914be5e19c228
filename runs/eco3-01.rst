eco3-01: ECO 3 on revision B's routed top in metal only and on the grade's with new cells
=========================================================================================

The first build of ECO 3 (the core side's read data loaded at the first
access of a request only; design review, case R6), from the working tree
that commit a4e5255 then committed, on the working build whose ECO 2 DEFs
are byte for byte those of run release-1.5 (``runs/release-1.5.sha256``).
Targets: ``make eco3-src``, ``make signoff-eco3-checks``,
``make grade-eco3 GRADE=revb`` and ``GRADE=1500mhz``,
``make grade-eco3-layout-signoff`` and ``make grade-eco3-equiv`` for each,
and the sign-off command's bench check alone on revision B's configuration.
Layout steps at 4 threads, the layout checks at 6. Reports:
``build/GRADE/eco3/eco3.rpt`` and, for the grade, ``eco_func.rpt`` and
``eco_shift.rpt`` beside it.

The cause
---------

The core side loaded ``core_rdata`` at every access. A core reset clears
the core's acknowledge but not the request, so the core does the access
again as it leaves reset. When the control side had already seen the first
acknowledge enter its synchronizer, it captured ``core_rdata`` at C+3 while
the repeated access was loading it, up to a core period before that edge.
The fix is a core-side register, ``served``, which has no reset, is set once
the acknowledge has been 1 and is cleared when the request is seen low. The
read data loads only while it is 0.

The new run on the RTL
----------------------

``rdata_resets`` (ECO 3's generator): 236 cut transfers, 224 reads of
``VRD_THRESHOLD`` cut by core resets of 4, 12, 18 to 27, 36 and 44 core
cycles falling 0 to 15 core cycles after the access, and 12 cut clears of
``ALERT_COUNT``; 64,786 core cycles and 509 transfers at 714 ps, 68,763 at
666 ps. The generator counts 9 cut transfers at 714 ps and 6 at 666 ps whose
repeated access lands within a core period before the capturing edge. The
testbench is built with ``READ_DATA_CROSSING``. On the RTL with ECO 3 the
run passes in both simulators at both periods, and so do ``clear_resets``
(made again by ECO 3's generator) and ``ack_resets``. On the core side before
ECO 3 it fails on the crossing check alone, at 714 ps::

  ERROR: cfg_clk edge 1696 (transfer 191): core_rdata changed 327 ps before the edge that loads ctl_rdata, less than one core period
  ERROR: cfg_clk edge 1968 (transfer 221): core_rdata changed 701 ps before the edge that loads ctl_rdata, less than one core period
  ERROR: cfg_clk edge 2241 (transfer 251): core_rdata changed 365 ps before the edge that loads ctl_rdata, less than one core period
  ERROR: cfg_clk edge 2515 (transfer 281): core_rdata changed 33 ps before the edge that loads ctl_rdata, less than one core period
  ...
  run rdata_resets: 9 errors
  BENCH FAIL

and at 666 ps with 6 errors (309 to 507 ps before the edge). In simulation
the cut transfer still returns a whole value, so only the crossing check
shows the fault. The check was also seen to fail without any reset, on a
throw-away copy whose read data loads 39 core cycles late: ``workload`` and
``counter_clear`` then fail with crossing errors only.

The sign-off command's bench check on revision B's configuration, whose
extra bench holds ``rdata_resets`` built without the crossing check (it
reads RTL paths that the netlists and the mutant copy lack), passed all 16
runs.

Revision B, in metal only
-------------------------

::

  select: _11883_, OR3 _29493_ of !top_rst_n, !request_seen and core_ack
  took cluster c11, 31.6 um from the select's driver (Manhattan)
  request: spare_c11_inv0 on the QN net of u_ctl_regs.u_request_sync.stable$_DFF_P_
  ack: _11882_, true from u_ctl_regs.core_ack$_DFFE_PP_
  served: spare_c11_ff0 on clknet_leaf_103_core_clk, D from spare_c11_ao220
  hold: spare_c11_or21
  access_inv: spare_c11_inv2
  taken back onto an inverter of the select: _31356_/A1
  kept on the select: _29494_/A
  moved onto the new select (spare_c11_or21): 1 pins of _11883_
  touched: 15 nets routed again, 0 tie nets left without loads removed
  router violations after the change: 0, after the full route: 0
  metal only: all 75189 instances have their master, place, orientation and status

The select's buffer tree also fed one write enable (``alert_threshold[12]``),
through an inverter and a buffer. That pin went back onto a spare inverter
of the old select, so the repeated write still lands.

The grade, with new cells
-------------------------

::

  select: _13387_, OR3 _30866_ of !top_rst_n, !request_seen and core_ack
  new: eco3_request_inv (INVx2_ASAP7_75t_R)
  new: u_ctl_regs.served$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)
  new: eco3_served_d_ao22 (AO22x1_ASAP7_75t_R)
  new: eco3_served_inv (INVx2_ASAP7_75t_R)
  new: eco3_hold_or2 (OR2x2_ASAP7_75t_R)
  moved onto the new select (eco3_hold_or2): 2 pins of _13387_
  round 1: 5 cells added or resized, 9 nets routed again

The first build named the OR2 ``eco3_hold``, as its output net, and the
sign-off command's netlist reader stopped on the clash in the frozen check.
The gates now carry their kind in their names.

Timing
------

=====================  ================  ================  ===================
Top                    Flow, before      Flow, after       Layout check
=====================  ================  ================  ===================
revision B, SS setup   +14.78 ps         +14.76 ps         +11.4 ps
revision B, FF hold    +10.17 ps         +10.16 ps         +10.0 ps
the grade, SS setup    +4.41 ps          +4.41 ps          +3.0 ps
the grade, FF hold     +10.18 ps         +10.18 ps         +10.0 ps
=====================  ================  ================  ===================

The layout checks (placement, macros, grid, routing, slack, frozen) pass on
both tops. Frozen: no cell removed or moved, the clock tree's one new sink
is the listed register; revision B 0 cells added and 16 nets rerouted, the
grade 5 cells added and 10 nets rerouted.

Proofs
------

Each changed top is EQUIVALENT to the RTL with ECO 3 (revision B with its
spare flop renamed to ``u_ctl_regs.served`` in the proof's copy). As a bad
input, the changed top with the new select's ``served`` input tied to 1
(the read data never loads) is NOT-EQUIVALENT on both. Two other bad inputs
gave no verdict (exit 2, no relation between the registers found): revision
B's start, ECO 2's top (after 17 minutes, within the proof's budget of
1,500 s), and the changed top with that input tied to 0. Their difference shows only in a read cut by a core reset in
mid-access, and the proof's search did not reach one. They are not used.

Not run here
------------

The sign-off command's whole runs, the own checks other than the floorplan
and layout checks, and the hand-off sets; these are the release run's.
