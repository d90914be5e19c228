engine-outline: engine outline from the first synthesis
=======================================================

The engine outline follows from the netlist of engine-synth-02 and the
starting utilization of 62%, counted as cells and banks over the core.

=========================================  =========
Item                                       um2
=========================================  =========
cells (11,923 less 32 banks at 229.3)      4,584
scan flops (7,550 x 0.0729, SDFHx1 less    550
DFFHQNx1)
banks at their LEF size (32 x 8.36 x 28)   7,491
total                                      12,625
core at 62%                                20,363
=========================================  =========

The height is set by the banks. Each slice has two tiers of 28 um banks
along the north and south edges and a band of 8.26 um between them for the
row's buses and the wide west-east nets, so the core is 238 rows of
0.27 um, 64.26 um high. The width is then 20,363 / 64.26 = 316.9 um, which
is 5,868 sites of 0.054 um (316.872 um).

A slice holds four bank widths (8.37 um on the site grid) and two logic
columns. A column must leave rows of at least 14 um after the 1 um halos on
both sides, since shorter row pieces beside a macro get no taps, so a column
is 16.2 um and a slice 65.97 um. Four slices take 263.9 um, which leaves
30 um for the intake and hash zone at the west end (600 intake registers and
the element and row hashes) and 23 um for gather and output at the east end
(493 gather registers).

With a margin of 1.08 um to the die edge, the die is 319.032 x 66.42 um and
the core 316.872 x 64.26 um. The plan's estimate was about 375 x 72 um for
62,000 cells; the first synthesis gave half that count, so the engine is
smaller. Stacked as the plan describes (four engines, three 10 um channels),
the engines take about 296 um of the top's height.

The RTL has moved since: the netlist of engine-place-03 has 28,975 cells and
placed at 63% in this outline.
