bridge-01: the control side's checks and its two surviving mutants
===================================================================

``make eco3-sim-bridge`` and ``make eco3-sim-bridge ECO3_SIM_GRADE=1500mhz``
on the working build, after run release-1.6-02, from the commit that adds
them. Verilator only.

Why
---

Since ECO 2 the sign-off command's mutant draws of the products' tops have
left two mutants of the control side (``ssd_ctl_bridge``) alive, and ECO 3's
draws in runs release-1.6 and release-1.6-02 list one of them again:

* ``take`` stuck at 1 as the load condition of ``access_address``: the copy
  follows ``ctl_addr`` at every ``cfg_clk`` edge. The design's bench changes
  a request's fields only as it raises the next request, at the edge at
  which the control side takes them anyway, so no run can see the copy move.
* ``cfg_rst_n`` stuck at 1 in ``ctl_ack``'s own reset: ``ctl_ack`` falls one
  edge late in a control reset, since ``busy`` still clears it. No check of
  the bench looks at ``ctl_ack`` during a control reset.

The interface specification says what neither run checked: the control side
keeps its copies from the edge at which it takes a request until the core
side has finished, whatever the master does after it sees ``ctl_ack``
(section Control port), and ``ctl_ack`` is 0 while the control side is in
reset (section Control reset).

What was added
--------------

``tests/bridge/bench.patch``, applied by make to a copy of ECO 3's patched
copy (``build/eco3/bridge[-1500mhz]/checked``), never to the sign-off
command's bench:

* the master inverts ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` as it
  lowers ``ctl_req`` after seeing ``ctl_ack``;
* a check that the bridge's copies do not differ between two ``cfg_clk``
  falling edges when ``busy`` was 1 at the first (a request is taken only
  at an edge with ``busy`` at 0);
* a check that ``ctl_ack`` is 0 at the falling edge after a rising edge at
  which the bridge's reset input (the synchronizer's copy of ``cfg_rst_n``)
  was 0;
* each check fails the run when it never ran.

Both read RTL paths and are compiled only with ``READ_DATA_CROSSING``. The
mutants are made by ``sed`` on copies of the RTL with ECO 3, as the draw's
notes describe them: ``access_address`` loaded by an always block of its
own at every edge (``build/eco3/bridge/copies``), and ``ctl_ack``'s reset
value replaced by its next-state expression (``build/eco3/bridge/ack``).
They are the project's reading of the draw's mutants in RTL, not the
draw's own mutated netlists.

Results
-------

On the RTL with ECO 3, with the patch: ``rdata_resets``, ``clear_resets``,
``ack_resets`` and ``cfg_reset`` give ``BENCH PASS`` at 714 ps and at
666 ps.

On the mutants, at both periods::

  ERROR: cfg_clk edge 12 (transfer 0): the control side's copies moved from 1 0000 00001234 to 1 ffff 00001234 while busy
  eco3-sim-bridge: rdata_resets failed on the mutant copies, as it must
  ERROR: cfg_clk edge 57 (transfer 3): ctl_ack is 1 with the control side in reset
  eco3-sim-bridge: cfg_reset failed on the mutant ack, as it must

``rdata_resets`` stops at the bench's 10 errors on the first mutant from
the first transfer on; ``cfg_reset`` has 2 errors on the second (edges 57
and 162 at 714 ps, 55 and 160 at 666 ps), at its two resets that fall
while ``ctl_ack`` is 1.

Not done
--------

The checks do not run in the sign-off command's bench, its gate-level runs
or its mutant draw, which still count both mutants as survivors; nor in
the team's simulator. ``make signoff`` and CI run ``make eco3-sim-bridge``
at both periods from the commit that adds it; release run release-1.6-02
predates it. The lines that fail a run in which a check never ran were not
seen to fail, since no run of the patched bench leaves either check idle.
