ci-steps: continuous integration with its steps side by side
============================================================

CI (``.ci/run``, then ``make ci``) ran its 30 steps one after another and took
49 to 55 minutes on the 15-core machine, against the 30 that it aims at. The
steps now run side by side as their inputs allow (``scripts/ci_steps.sh``),
within 15 threads at pinned counts: the function checks beside the layouts,
each layout's checks beside the next layout, the four flat-timing sessions at
once, and the flat-timing bad-input runs in folders of their own. Later steps
take the kit and the finished layouts as built (make ``-o``), so that no two
makes recompute one content key, and a sign-off check may take fewer threads
than the layout without changing its key. A step whose inputs failed is
counted as failed without running.

Step times in seconds, from clean-clone trials with an empty HOME: before, on
commit ba0ccdf (30 steps in a row); after, on commit 9cfd394 with the five
steps of ECO 1 added (37 steps). In the second trial the ECO's counter runs
failed because the scheduler split their list of runs; the step now calls a
target of its own. A trial of commit 93d4bf5 then passed all 37 steps in
1,234 s.

======================  ======  ======
Step                    before  after
======================  ======  ======
kit                     4       4
function-engine         192     377
function-top            408     787
engine-layout           139     258
engine-early            57      132
engine-layout-signoff   386     546
engine-equiv            109     123
top-layout              248     272
top-early               114     216
floorplan-selftest      109     135
top-layout-signoff      221     286
top-equiv               75      87
flat-timing             704     224
flat-timing-selftest    165     218
flat-balance-selftest   195     242
handoff                 23      26
eco1-src                --      239
eco1-layout             --      122
eco1-layout-signoff     --      355
eco1-equiv              --      69
function-eco1           --      131
total wall time         3,302   1,338
======================  ======  ======

Single steps take longer side by side, because they share the cores and the
function checks run at 3 threads instead of 8, but the chain that sets the
wall time (engine layout, top layout, its checks, flat timing) now runs while
the function checks do. The steps of under 10 s are left out of the table.

Release 1.3
-----------

Release 1.3 adds 15 steps for the 1.5 GHz grade: both levels through
detailed routing, their layout and early checks, their floorplan checks,
the proofs of both last netlists, the grade's Vt mix and withdrawn-shape
check, the check of the grade's generated files, and release 1.2's DEF
hashes. The grade's engine starts once the release's engine is laid out,
since it takes the release's pins, and its top once the release's top and
the ECO's patched copy exist. A clean-clone trial of commit a1912ce with an
empty HOME passed all 52 steps in 1,782 s, against 1,234 s for the 37 steps
of release 1.2 (commit 93d4bf5). For its first ten minutes the trial shared
the machine with the end of run release-1.3, so the release's own steps
there took longer than alone; the table gives that trial's times. A second
trial, of commit 87730be and alone on the machine, passed all 52 steps in
1,617 s.

===========================  ======  ======
Step                         1.2     1.3
===========================  ======  ======
function-top                 787     756
engine-layout                258     175
engine-layout-signoff        546     628
top-layout                   272     305
top-layout-signoff           286     332
eco1-layout-signoff          355     345
flat-timing                  224     205
grade-engine-layout          --      163
grade-engine-layout-signoff  --      225
grade-top-layout             --      295
grade-top-layout-signoff     --      252
grade-engine-early           --      146
grade-top-early              --      177
grade-engine-equiv           --      111
grade-top-equiv              --      68
total wall time              1,234   1,782
===========================  ======  ======

The chain that sets the wall time now runs through the grade: the
release's engine, the grade's engine, its top and that top's layout check.

The 1.5 GHz grade at 666 ps
---------------------------

The grade's own cases add six steps: the committed cases against the
generator and its bad-input run (grade-cases), ECO 1's cases at 666 ps
(grade-eco1-cases), the sign-off command's bench of each grade level on the
RTL at 666 ps (grade-bench-engine, grade-bench-top), ECO 1's counter runs at
666 ps in both simulators (grade-eco1-sim), and the release's and ECO 1's
cases at 714 ps against their sums with its bad-input run (case-sums). The
case generator now makes its cases side by side, and ECO 1's patched copy
takes 4 threads for it (eco1-src, 104 s). A clean-clone trial of commit 9056506 with an empty
HOME passed all 58 steps in 2,758 s. It shared the machine with a whole
sign-off run at 8 threads for its whole length, so every step took longer
than alone; it was not repeated alone. The new steps all end in the first
six minutes and are off the chain that sets the wall time, which still runs
through the grade's engine and top and the top's layout check.

=========================  ======  ============
Step                       1.3     1.3, 666 ps
=========================  ======  ============
grade-cases                --      104
grade-eco1-cases           --      105
grade-bench-engine         --      37
grade-bench-top            --      34
grade-eco1-sim             --      44
case-sums                  --      106
engine-layout              175     238
grade-engine-layout        163     223
grade-top-layout           295     774
grade-top-layout-signoff   252     443
function-top               756     918
total wall time            1,617   2,758
=========================  ======  ============

The 1.3 column is the trial of commit 87730be, alone on the machine.

A second trial, of commit c99e89e and alone on the machine, passed all 58
steps in 2,575 s, against 1,617 s for release 1.3's 52 steps: CI is now
about 43 minutes, over the 30 that it aims at. The grade's engine layout
waits for its 8 threads: the release's engine layout ended at 280 s, but the
grade's engine started only at 1,264 s, after the release's layout checks
and flat timing had let their threads go, and the grade's top and its checks
followed (grade-top-layout 557 s, from 1,497 s). The new case steps take
their threads in the first minutes, just when the grade's engine becomes
ready, and come before it in the step order. Moving them after the grade's
layouts in the order, at fewer threads, is the change to try next; it was
not made or measured here.

Start order by chain length
---------------------------

The scheduler now tries the steps on the longest chains first (a start
order in ``scripts/ci_steps.sh``: the chain length of each step from the
step times of the trial of commit c99e89e above), and the rest in the
registry's order, so that the case steps no longer take the threads that
the grade's engine layout waits for. A model of the scheduler, fed with that
trial's step times, put the wall time at 2,329 s in the new order against
2,575 s in the old; the thread counts are unchanged. The model reads times
measured side by side, so it is a guide only.

A clean-clone trial of commit 79acd28 with an empty HOME, alone on the
machine, passed all 58 steps in 2,083 s (35 minutes), against 2,575 s for
commit c99e89e in the registry's order: still over the 30 minutes that CI
aims at. The grade's engine layout now starts at 448 s, once the release's
engine and top layouts have their threads, against 1,264 s before, and the
case steps run in the last six minutes beside the short checks. The chain
that sets the wall time now runs through the release's top: its layout
(253 s), its layout check (308 s) and flat timing (246 s), with the function
checks of both levels (761 s and 412 s at 3 threads) and the grade's top
and its layout check (389 s and 385 s) beside them, so the 15 threads are
taken for most of the run. Going lower would take fewer thread-seconds, not
another order.

=========================  ==========  ==========
Step                       c99e89e     79acd28
=========================  ==========  ==========
engine-layout              273         181
top-layout                 329         253
grade-engine-layout        220         162
grade-engine-layout start  1,264       448
grade-top-layout           557         389
engine-layout-signoff      708         561
top-layout-signoff         372         308
grade-top-layout-signoff   301         385
eco1-layout-signoff        440         420
flat-timing                268         246
function-top               878         761
function-engine            459         412
total wall time            2,575       2,083
=========================  ==========  ==========

Release 1.4: revision B
-----------------------

Revision B adds 13 steps: both levels through detailed routing with spare
cells (revb-engine-layout, revb-engine-views, revb-top-layout), their
layout and early checks, both floorplan checks, the proofs of both last
netlists, and the spare check with its bad input (revb-spares); release
1.3's DEF hashes add one more (release13-defs). Revision B's function is
release 1.2's, so the release's and ECO 1's function steps stand for it and
no bench, coverage or mutant step runs twice. Revision B's engine starts
first after the release's own engine and top layouts and the ECO's patched
copy (the start order puts it ahead of the grade's), since its chain through
the top's layout and layout check is as long as the grade's.

A clean-clone trial of commit d271841 stopped when the machine's disk filled
up under it and a whole sign-off run (``No space left on device``, 62 steps
failed or not run); it is not counted. After the disk was cleared, a trial
of commit de3b602 with an empty HOME passed all 71 steps in 2,832 s
(47 minutes). It shared the machine for its whole length with the release
bars' runs of revision B at 5 threads, so every step took longer than alone,
and it was not repeated alone. The 15 threads were taken for the whole run:
revision B's layouts and checks add about 4,700 CPU seconds to the release's
and the grade's, and the short release steps that come last in the start
order (the proofs of release 1.2's levels, its floorplan and early checks)
waited for threads until 2,600 s. CI stays over its 30-minute aim; a lower
wall time needs fewer thread-seconds, not another order.

=============================  ==========  ==========
Step                           79acd28     de3b602
=============================  ==========  ==========
engine-layout                  181         217
top-layout                     253         230
revb-engine-layout             --          169
revb-engine-layout start       --          456
revb-top-layout                --          241
revb-engine-layout-signoff     --          588
revb-top-layout-signoff        --          281
revb-engine-early              --          175
revb-top-early                 --          195
revb-engine-equiv              --          112
revb-top-equiv                 --          75
revb-spares                    --          5
grade-top-layout               389         511
engine-layout-signoff          561         542
flat-timing                    246         263
function-top                   761         754
total wall time                2,083       2,832
=============================  ==========  ==========

After release 1.4: the trial of worked change 2
-----------------------------------------------

CI's own run of commit 3850543 (release 1.4) passed in 1,936 s (32.3
minutes). The trial of worked change 2 adds its step after revision B's
engine layout: the change on a copy of the routed engine, the plan's first
mapping as its bad input, the synthesis of the RTL with the change, and the
two proofs.

A clean-clone trial of commit 26415ce with an empty HOME passed all 72
steps in 1,957 s (32.6 minutes), alone on the machine. The new step
(revb-spare-change2, 274 s, 389 CPU seconds) took the lock of cores 11 to
14 for the whole of its run, proofs and the rest, and queued behind the
engine proofs: it started at 1,591 s, when revision B's engine proof ended,
and the release's own engine proof (engine-equiv) then ran last, from 1,865
to 1,957 s. The lock chain of cores 11 to 14 set the wall time:

=============================  ==========  ==========
Step (cores 11 to 14)          start       wall
=============================  ==========  ==========
grade-engine-equiv             1,212       93
revb-engine-equiv              1,498       93
revb-spare-change2             1,591       274
engine-equiv                   1,865       92
=============================  ==========  ==========

The four proofs that lock cores 7 to 10 took 56 to 60 s each (eco1-equiv,
grade-top-equiv, revb-top-equiv, top-equiv), and the last of them ended at
1,639 s. The step is now split: the change, the bad input and the synthesis
run without a lock (revb-spare-change2), and the proofs lock cores 7 to 10
(revb-spare-change2-equiv), commit 2320542.

A clean-clone trial of commit c74312e (the split step; the commits after
2320542 change documents only) with an empty HOME, alone on the machine,
passed all 73 steps in 4,005 s (67 minutes). The machine had been replaced
between the two trials, and its steps run slower: those that start with
the machine half idle took about a third longer (engine-layout 245 s
against 181 s in the trial of 79acd28, top-layout 318 s against 253 s,
revb-engine-layout 233 s against 169 s), and the proofs about twice as
long (engine-equiv 173 s against 92 s). The split did what it was for: the
change, its bad input and its synthesis ran without a lock (98 s, from
3,380 s), and the two proofs on cores 7 to 10 (413 s, from 3,478 s, of
which 238 s for the proof of the unchanged netlist, which has to find the
inequality).

The wall time was set by the threads that the steps declare, not by the
cores. The steps' processor time adds up to 30,897 s, so the run kept 7.7
of the 15 cores busy on average, and no order could bring it under 2,060 s
on this machine. The layout steps declare 8 threads and use about 2 on
average (engine-layout 525 s of processor time in 245 s), and while they
ran the budget was full: revision B's engine layout check could start at
776 s and started at 2,744 s, and its top layout check could start at
1,367 s and started at 2,799 s. The end of the run then came from that
chain and the proofs' lock:

=============================  ==========  ==========
Step                           start       wall
=============================  ==========  ==========
revb-engine-layout             543         233
revb-engine-layout-signoff     2,744       775
revb-top-layout                1,016       351
revb-top-layout-signoff        2,799       475
revb-top-equiv (cores 7-10)    3,274       106
revb-spare-change2             3,380       98
revb-spare-change2-equiv       3,478       413
engine-equiv (cores 11-14)     3,497       173
top-equiv (cores 7-10)         3,891       114
total wall time                            4,005
=============================  ==========  ==========

CI stays over its 30-minute aim, and on this machine it cannot meet it with
the present steps. Declaring the layout steps' threads nearer to what they
use would let the layout checks start about 1,400 s sooner; it was not
tried, since more checks side by side take more memory, and the trial above
is the count known to pass.

Trial of fef41c4 (ECO 2's steps)
--------------------------------

A clean clone of fef41c4 with an empty HOME (``CI=true bash .ci/run``), run
at a lower priority beside release run release-1.5 on the same machine:
86 of 86 steps passed in 8,639 s, ECO 2's thirteen steps among them (its
copy, the new run at both periods with its bad input, both changes with
their layout checks, floorplan checks and proofs, and release 1.4's DEF
hashes). The run shared the cores and memory with the release run for most
of its time, so its wall time says little of CI alone; it was not repeated
alone, for time. The commits after fef41c4 change documents and run
records only.

Trial of ec6d426 (ECO 3's steps)
--------------------------------

A clean clone of ec6d426 with an empty HOME (``CI=true bash .ci/run``), alone
on the machine: 98 of 99 steps passed in 5,648 s (94 minutes), ECO 3's steps
among them. The step ``eco3-sim`` failed: its run on the core side before
ECO 3 shared a folder with the same run at 666 ps (step ``eco3-grade-sim``),
which ran beside it and removed the folder while it was being built.
Commit d950dad gives each period its own folder; both steps' commands were
then run side by side again in the trial's clone, and both passed (the
ECO 3 runs in both simulators, and the runs on the core side before ECO 3
and on the surviving mutant failing as they must). The whole trial was not
repeated on d950dad, for time.

CI of a59a9f6
-------------

CI's own run of a59a9f6 (the 99 steps with d950dad's separate folders)
passed in 5,715 s (95 minutes). Its step times are not on record here. CI
stays over its 30-minute aim.

Trial of 134a2d8 (the control side's checks)
--------------------------------------------

A clean clone of 134a2d8 with an empty HOME (``CI=true bash .ci/run``),
alone on the machine: 99 of 99 steps passed in 6,469 s (108 minutes),
``eco3-sim`` (339 s) and ``eco3-grade-sim`` (348 s) with
``make eco3-sim-bridge`` among them. A first start of the trial lost its
steps to a start with the machine's environment cleared (the kit step
needs it) and to processes of that start left writing into the same
folder; both were stopped and the trial was run again from a new clone,
which is the run given here. CI stays over its 30-minute aim.

