top-eco1-01: ECO 1, the statistics counters cleared by a write
==============================================================

ECO 1 is made on the routed database of the release-1.1 top as make rebuilds
it. The RTL change (eco/eco1/rtl.patch) lets a write clear any of the seven
counters and return the value that it clears; the interface specification
gives the rules (Counter clears against counted events). The run below is
the stage as committed, on the working tree's release-1.1 top, which has the
same DEF as the one that make rebuilds from a clean checkout.

How the stage works
-------------------

Synthesis runs on the patched RTL with the release's settings. A simulation
of both netlists on shared random words (flow/ssd_top/eco_match.py) finds the
nets of the routed database that compute what a net of the patched netlist
computes, and the changed registers' cones are traced back only to those
nets, registers, macros and ports (eco_cones.tcl). The patch step
(eco_patch.tcl) then runs as the hook of the first round of the top's
routed-database ECO (eco_hold.tcl)::

  patch: the nets of the area 336.5 261.0 370.1 281.4 um are routed again, 2274 of them besides the touched ones
  patch: 263 endpoints (7 clock gate enables), 90 start nets isolated by a buffer, 505 cells added, 140 removed, 3351 nets rerouted

The 263 endpoints are the D pins of the 224 counter bits and of the 32 read
data bits, and the enables of the counters' seven clock gates. The rounds
that follow repair slew, setup and hold on the routed wires in the
functional mode and then in shift mode::

  round1   slow  setup   -19.56 ps  hold    23.26 ps      0 endpoints below the hold margin
  round2   slow  setup     2.61 ps  hold    23.25 ps      0 endpoints below the hold margin
  round3   slow  setup    15.15 ps  hold    23.21 ps      0 endpoints below the hold margin
  round3   fast  setup   156.28 ps  hold    10.77 ps      0 endpoints below the hold margin
  router violations after the ECO: 0, after the full route: 0

What it took
------------

The first stage copied the patched netlist's cones whole, back to registers.
That was 1,093 cells, which duplicated the alert decision, and a router that
could only fit the new wires among the old ones left about 3,000 violations
in the top's north-west corner, beside the engine's corner and the control
port's pins. These changes, in this order, gave the run above:

* Matching by simulation. The cones stop at nets that the database already
  computes. A first version also matched nets that agree only on random
  words, such as an incrementer's high bit against the bit itself; leaves now
  must match in support too, and the words favour long AND and OR terms.
* The counter gates its own clock. Synthesis keeps a multiplexer on every
  bit instead of a clock gate when an enable comes through a path with a
  timing exception, as the clear does from the control port's copies, so the
  patched netlist had no gates on the counters and their whole incrementers
  in every D cone. The patched counter instantiates the project's clock gate
  on the release's enable or the clear, and keeps the release's next count
  in a level of its own; the matcher then finds the release's D nets and
  enables, and each bit takes one AND with the clear.
* The rows beside and above the engines are blocked while the new cells are
  legalised: they are almost empty, and cells placed there had to reach the
  top's logic past an engine's corner.
* Every signal net with a pin in the box of the new cells is routed again
  with them (2,274 nets), so that the router may move the old wires.
* A start net that the cones read more than 10 um from its driver gets a
  buffer beside the driver. Without it the alert decision's nets grew from
  32 to 171 um and the top's setup fell to -31.7 ps.
* The start's placed cells are fixed, not locked, during the stage: the
  legaliser moved 31 locked cells by one or two sites where new cells
  overlapped them, which the frozen check caught.
* The sign-off command's equivalence check then found the read data's low 16
  bits wrong: a net of the patched netlist that differs from the start's only
  on a write to a counter's address had been matched, since random words
  almost never make such a write. The matcher now also tries every
  combination of the control port's address and write copies, the
  synchronized request and the acknowledge (2**20 patterns), and the check
  passes.

Figures
-------

The sign-off command's frozen check on this run (start: the release-1.1
top's final DEF)::

  pass ports, pins, pin_order, outline, clock_tree: 0 changes
  figures: cells_added=751 cells_removed=140 cells_resized=0 cells_moved=0 nets_rerouted=2790

=================================  ===========  ===========
Figure                             release-1.1  top-eco1-01
=================================  ===========  ===========
setup at SS, the flow's ECO (ps)   +10.97       +15.15
hold at FF, the flow's ECO (ps)    +10.87       +10.77
router violations                  0            0
overflow (tracks)                  497          4 (ECO)
area, top's own (um2)              10,032       10,080
=================================  ===========  ===========

The overflow of the ECO is that of its incremental global route, over the
adjusted capacity, with free tracks on every edge. The equivalence check of
the project (the final netlist against the patched RTL) passes;
it pairs the ECO's 439 registers and clock gates that keep the start's names
by the stage's own list. The sign-off figures of the whole run are in
release-1.2.

Not done or open
----------------

* The matcher's words still do not prove a match. A net that differs from the
  start's only in a case that neither the random words nor the focus
  patterns make would be matched wrongly; the equivalence checks would then
  fail, as they did once.
* The stage keeps the start's names, so 224 counter bits keep the
  ``$_DFFE_PP_`` suffix of an enabled flop that they no longer are, and the
  clock gates keep the release's numbers.
