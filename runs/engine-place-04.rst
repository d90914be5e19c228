engine-place-04: estimator stage ED reduced to selects
======================================================

engine-place-03 failed on three endpoints of the row estimator's last stage
(``ec_fraction`` to ``estimate``, 16 cells deep). ED read the reciprocal
table, shifted the result right by p - 15, compared it with 65,535 and 30
and then chose between the linear count, saturation and the shifted value,
all in series.

Fix: EC now decodes everything that depends on the position p of the
sum's leading one alone, beside its normaliser and from the registered sum:

* a one-hot of the right shift for p = 21 to 34;
* saturation, which holds for every p up to 20 and, at p = 21, for the
  fractions whose table entry is 2^22 or more;
* the linear counting case (R of 30 or less and at least one empty
  register), which holds for every p from 33 and, at p = 32, for the
  fractions whose entry is 30 or less after a shift of 17;
* the linear count itself, from the number of empty registers.

The two fraction masks are built in the RTL from the same table function
as the table, so they cannot drift from it. ED reads the table, ORs the
one selected shift of the entry and picks the linear count, 0xFFFF or that
value. The arithmetic and the latency are unchanged.

The estimator was checked alone against the plan's arithmetic (a Python
model of the five steps) with a throw-away testbench in the simulator,
outside the repository. It ran 295,769 register sets through the new
module and the previous one side by side:

* every multiset of twelve values from 0 to 7 (50,388);
* 100,000 uniform random sets and 100,000 sets drawn from a window of four
  adjacent values;
* 20,000 sets with R between 60,000 and 70,000, around saturation;
* 20,000 sets with R between 25 and 40, with and without empty registers;
* every fraction f at every p from 12 to 32 (5,376 sets);
* the five examples of the plan (0, 1, 64, 8,266 and 65,535).

23,623 of the sets gave estimates of 28 to 34 and every p from 3 to 34
occurred. Both modules matched the model on every set, with two seeds.
Four planted faults (each mask shifted by one, the overflow bound moved by
one bit, the one-hot moved by one position) each failed the testbench.

================================  ===============  ===============
Figure                            engine-place-03  engine-place-04
================================  ===============  ===============
cells (synthesis)                 28,975           29,763
WNS, ps (slow corner)             -8.97            -0.18
TNS, ps                           -17.00           -0.18
failing endpoints                 3                1
worst hold, ps                    +15.56           +18.11
================================  ===============  ===============

The one endpoint left is in stage EA (``row[1].u_row.up_word`` to
``u_estimator.ea_counts``). Placed again with both corners loaded (the
settings of engine-cts-02), the engine met setup at the slow corner with no
failing endpoint, a worst hold slack of +15.34 ps and a design area of
12,931 um2 (64%). The
ED stage is still the longest register path of the routed engine
(engine-route-01), with 27 ps to spare at sign-off.

The project's testbench passed all nine of its runs on the new RTL in the
simulator (workload, bursts, epoch_wrap, merge, threshold, overflow,
core_reset, cfg_reset, both_resets), seed 1.

Not checked here: the testbench through the sign-off command, and the
equivalence of the new netlist to the RTL.
