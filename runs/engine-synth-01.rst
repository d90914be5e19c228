engine-synth-01: first synthesis of the engine
==============================================

The first full synthesis of ``ssd_engine`` at the slow corner (SS, LVT, RVT
and SLVT libraries, banks' Liberty last), with registers kept as written,
same polarity and clock gating inferred from the RTL's enables.

======================  ===============  ===============
Figure                  engine-synth-01  engine-synth-02
======================  ===============  ===============
cells                   33,564           31,163
registers               7,550            7,550
clock gates (ICG)       1,160            287
area, macros in, um2    12,286           11,923
SLVT share of cells     10.3%            7.2%
estimated slack, ps     +3               -6
======================  ===============  ===============

``ROWS`` is 4 in both. The plan asks for the value of ``ROWS`` whose engine
comes nearest 62,000 cells. Four is the largest accepted value and the engine
still comes out at about half the estimate, so ``ROWS`` stays at 4.

engine-synth-01 had clock gating at a floor of 4 register bits and medium
effort. It put 1,096 inferred gates on 6,364 bits, fewer than six bits a
gate, besides the 64 bank gates of the wrappers::

  Note: [SEQ-011] module ssd_engine: 1096 clock gates for 6364 bits, of which
  0 keep a multiplexer; no gate for 1024 bits in small sets

That many small gated branches is a poor start for the clock tree, because
the tree builder balances gated branches against free ones only coarsely.
A floor of 8 bits alone still gave 806 gates. A ceiling of 128 bits a gate
gave 82 gates, but the estimate then takes no tree behind a gate and missed
the clock by 157 ps. A ceiling of 32 bits gave 223 inferred gates and missed
by 5 ps at medium effort and 6 ps at high effort, with 1,800 fewer cells and
less SLVT at high effort. engine-synth-02 is that setting (floor 8, ceiling
32, high effort), and it is the netlist from which the engine outline was
derived (see engine-outline).

The latest path of engine-synth-02 by the estimate ran through the row
estimator (``eb_lead`` to ``ec_reciprocal``), the same stage that failed
after placement in engine-place-02.

Not checked here: equivalence of either netlist to the RTL, and the slack
figures, which are synthesis estimates with ideal clocks.
