engine-place-02: row estimator stages too long after placement
==============================================================

After the halo fix the engine placed at 63% with a WNS of -64.48 ps and a
TNS of -1,952.80 ps. Every failing endpoint was in the row estimator or the
bank read cycle (worst slack, endpoints, from and to)::

   -64.5     6  row[1].u_row.u_estimator.ea_counts -> row[1].u_row.u_estimator.eb_lead
   -41.9    63  row[1].u_row.bank[3].u_register_bank.u_macro -> row[1].u_row.rd_key
   -30.3    20  row[2].u_row.u_estimator.eb_sum -> row[2].u_row.u_estimator.ec_reciprocal
   -21.3    16  row[0].u_row.u_estimator.eb_lead -> row[0].u_row.u_estimator.ec_reciprocal

The same stages had room on either side: EA (``up_word`` to ``ea_counts``)
8 ps and ED (``ec_lead`` to ``estimate``) 53 ps.

Diagnosis: stage EB formed the 35-bit sum of the four bit planes and then
found its leading one in the same cycle (a 4-operand adder and a 35-bit
priority encoder in series, 18 cells deep). Stage EC shifted the sum by the
leading one and read the 256-entry reciprocal table in one cycle. ED had
only the right shift and saturation.

The bank read path (macro clock to ``rd_key``) is 42 ps short with ideal
clocks. It carries the macro's 240 ps clock-to-output with its 10% derate,
the liveness compare of the register word and the select of the key word by
it. The planned 50 ps early tap of the bank clocks is not in an ideal-clock
timing, so this path is expected to pass once the tree is built with the
tap, with about 8 ps to spare. It stays on the watch list for the clock tree
stage.

Fix: the estimator's stages were rebalanced in the RTL. EB now forms the sum
alone, EC finds the leading one and normalises, and ED reads the reciprocal
and scales it. Latency is unchanged.

A second try at keeping each row's logic between its own banks failed:
placement regions for the registers of each slice stopped global placement,
because the placer closes a region that holds cells to all others and the
slices cover the whole width::

  [ERROR GPL-0303] Region top-level has no free row area for its instances.

Regions were dropped. The placer puts most of a row's registers in its own
slice without them, except that row 0's estimator spread into the intake
zone and row 1's written bits into slice 0.

==================  ===============  ===============
Figure              engine-place-02  engine-place-03
==================  ===============  ===============
cells (synthesis)   31,163           28,975
WNS, ps             -64.48           -8.97
TNS, ps             -1,952.80        -17.00
worst hold, ps      +17.44           +15.56
utilization         64%              63%
SLVT share          n/a              11.2%
==================  ===============  ===============

engine-place-03 fails on three endpoints of one stage::

   -9.0      3  row[2].u_row.u_estimator.ec_fraction -> row[2].u_row.u_estimator.estimate

ED now holds the reciprocal table read (its index bits fan out to 10 and 12
loads), the right shift by p - 15 and the saturation and linear counting
select, 16 cells deep. The same path has 17 to 31 ps to spare in the other
rows. EC decoding the shift and the overflow and low flags from the leading
one, so that ED only selects, would take these levels off the path.

Not checked: hold and skew with a built tree, global routing overflow, and
whether the estimator's new stages still match the model to the bit (left
to the testbench).
