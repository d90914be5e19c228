engine-1500-01: the engine at 667 ps with the release's settings
=================================================================

This run was made at 667 ps. The grade has since moved to 666 ps, the period
at which its testbench cases can be made (constraints document, section
Speed grades); its figures here are history.

The first layout of the 1.5 GHz grade's engine changed nothing but the
period. The grade's constraints are the release's with ``core_clk`` at
667 ps (``scripts/grade_files.py``), synthesis and every layout setting are
the release's, and the build goes to ``build/1500mhz``. The question was
which path classes of the release would fail 47 ps earlier, and whether Vt
selection inside the 32% SLVT budget would cover them before any placement
or clock change.

At global route, read by ``make engine-paths STAGE=5_1_grt`` at the slow
corner with scan flops, clock gates, OCV and uncertainty in, no endpoint
fails. The table groups the endpoints within 40 ps of failing by class; the
release's own engine at 714 ps is beside it (same stage, same report).

======================================  =================  ===================
Class (worst endpoint)                  release, 714 ps    grade, 667 ps
======================================  =================  ===================
SRAM read with bank select              +9.7 ps (72)       +25.8 ps (1)
(``ra_bucket`` to ``rd_key``,
``rd_regs``)
forwarding loop (``up_word`` to the     +13.2 ps (91)      +12.9 ps (1)
estimator's counts and ``up_match``)
estimate (``ea_counts`` to ``eb_sum``   +10.9 ps (13)      +11.6 ps (18)
to ``ec_fraction`` to ``estimate``)
descriptor ports (``desc_*`` to the     over 40 ps         +10.6 ps (109)
intake registers)
source key and element hash fan-out     +16.4 ps (1)       +32.9 ps (3)
(``in_src`` to ``ha_buckets``,
``partial``)
estimates gathered back                 over 40 ps         +39.0 ps (2)
(``estimate`` to ``ga_estimate_*``)
======================================  =================  ===================

Numbers in brackets count endpoints under 40 ps. The repair after placement
and after the tree met every class by Vt and size: SLVT went from 6.0% of
the cells after synthesis to 15.1% after routing (release: 8.0%), LVT from
15.2% to 18.3%. The descriptor ports are the new worst class. They keep the
release's 380 ps input budget, which leaves 287 ps at 667 ps, and the
repair put two hold buffers on some of those inputs, because the same
ports have a minimum delay of 0.

The layout was made twice. The first time the pin placer put the pins
where this placement wanted them, which moved 428 pins off the release's
places; the outline's pins and their order are part of the grade's target.
Each level now takes every signal pin from the release's final DEF
(``flow/pins_from_def.tcl``), and the second layout's LEF has the release's
pins exactly. The figures above are from that second layout.

=======================================  ===============  ===============
Figure                                   placer's pins    release's pins
=======================================  ===============  ===============
setup at global route, ps (SS)           +7.3             +10.6
setup after routing, ps (SS, flow)       +27.6            +19.7
hold after routing, ps (FF, flow)        +8.9             +9.1
setup, ps (SS, sign-off ``slack``)       +31.7            +18.2
hold, ps (FF, sign-off)                  +8.7             +9.3
clock skew, ps (sign-off)                19.4             29.8
SLVT share after routing                 14.6%            15.1%
=======================================  ===============  ===============

The sign-off figures of the first layout come from a run of the timing
checks alone (``--only slack,clocks,electrical,sdc,constrained``), which
passed; those of the second from run release-1.3. A whole run on it failed only on the checks that run the testbench,
which is the subject of the grade's open points (release record
release-1.3). The engine needed no setting of its own, so the grade's
engine is the release's flow at the grade's period and with the release's
pins.
