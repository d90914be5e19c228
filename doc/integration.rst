Queanbeyan-SSD integration notes
================================

Queanbeyan-SSD reaches the chip as one hard block, ``ssd_top``, a rectangle
of 370.116 x 288.63 um on ASAP7. It holds four hardened engines
(``ssd_engine``, instances ``u_engine0`` to ``u_engine3``), one for each
800GbE port, and the watch table with its four single-port SRAMs. Each engine
takes one descriptor every cycle of the 1.4 GHz ``core_clk`` and returns its
verdict 16 cycles later. The control registers are reached over a
request/acknowledge port on the 100 MHz ``cfg_clk``. A hand-off set holds
the GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and SDC of both
levels. The products are release 1.6's tops, with ECO 2 and ECO 3, and a
chip takes their sets: ``make grade-eco3-handoff GRADE=revb`` writes the
1.4 GHz product's (revision B, in ``build/revb/handoff-eco3``) and
``make grade-eco3-handoff GRADE=1500mhz`` the 1.5 GHz product's (the grade,
in ``build/1500mhz/handoff-eco3``). The other sets are records of earlier
releases. ``make grade-eco2-handoff`` writes release 1.5's tops, which keep
the read-data fault of design review case R6; ``make grade-revb-handoff``,
``make grade-1500mhz-handoff``, ``make handoff-eco1`` (release 1.2) and
``make handoff`` (release 1.1) write tops that keep the control-port faults
of cases R5 and R6.

Release 1.6's two tops, revision B with ECO 2 and ECO 3 (`Revision B`_)
and the 1.5 GHz grade with ECO 2 and ECO 3 (`The 1.5 GHz grade`_), gave
SIGNOFF PASS with the engines of revision B and of the grade in run
release-1.6-02. Release 1.1 (run release-1.1), release 1.2's top (ECO 1) and
the tops before ECO 3 passed in earlier runs (release-1.5) and are kept as
records. Every measured figure here names the run that gave it.

Outline and pins
----------------

==================  ==============================  ==============================
Item                ``ssd_top``                     ``ssd_engine``
==================  ==============================  ==============================
die                 370.116 x 288.63 um (1.28:1)    319.032 x 66.42 um
core                367.956 x 286.47 um, 1.08 um    316.872 x 64.26 um, 1.08 um
                    from each die edge              from each die edge
signal routing      M1 to M7                        M1 to M6
supply pins         ``VDD``, ``VSS`` on M9          ``VDD``, ``VSS`` on M6
blocked in the LEF  M1 to M9 over the whole die     M1 to M6
derived in run      top-outline                     engine-outline
==================  ==============================  ==============================

The top's abstract blocks every metal layer, so no chip net can be routed
over the block. M8 and M9 carry power only. The engines are placed at
x = 6.912 um, ``u_engine0`` at y = 218.832 um down to ``u_engine3`` at
y = 3.264 um, all R0, with 5.44 um routing channels between them. West of
them is a port column of 5.29 um for the descriptor buffers, and east of them
a strip of 42.55 um holds the watch table, the queues and the control port.

Signal pins are on M4 on the east and west edges and on M5 on the north and
south edges.

=====  ============================================  =====  ================================
Edge   Pins                                          Count  Position
=====  ============================================  =====  ================================
west   ``descp_valid``, ``descp_src``,               836    each level with the matching
       ``descp_dst``, ``descp_tag`` (p = 0 to 3)            pin of engine p
east   ``vrdp_valid``, ``vrdp_estimate``,            136    within the height of engine p
       ``vrdp_over``, ``vrdp_tag``
east   ``alert_*`` (``alert_ready`` in)              90     within 20 um of mid-height
east   ``core_clk``, ``core_rst_n``                  2      mid-height (y = 144.3 um),
                                                            ``core_rst_n`` 1 um above
north  ``ctl_*``, ``cfg_clk``, ``cfg_rst_n``,        86     over the east strip
       ``scan_en``
north  ``scan_in[7:0]``                              8      above ``u_engine0``'s scan
                                                            inputs
north  ``scan_in[8]``                                1      west end of the east strip
south  ``scan_out[8:0]``                             9      under the west end of the east
                                                            strip
=====  ============================================  =====  ================================

Port timing
-----------

Every budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. Once the tree is built the constraints
take the register nearest that mean as the reference, so the block's
insertion delay (see `Clocks`_) lies between the chip's edge at ``core_clk``
and the reference edge. For example, a parser flop clocked at the same moment
as the block's registers has 320 ps for its clock-to-output and wire to a
``descp_*`` pin. A verdict is stable at its pin 714 - 390 = 324 ps after the
reference edge, which leaves the policy engine 390 ps for its wire and setup.
Every minimum is 0 ps, so an input may change at the reference edge and an
output never changes before it. The Liberty views give the block's side of
each path as arcs from the clock pins, with the insertion delay included.

The budgets of the data and control ports are the specification's (design
plan, section Floorplan). The scan budgets come from the constraints
document (Timing constraints, section Top port budgets).

======================================  ====  =========  ============  ============
Ports                                   Dir   Clock      ``func``      ``shift``
======================================  ====  =========  ============  ============
``descp_*``                             in    core_clk   320 ps        320 ps
``vrdp_*``                              out   core_clk   390 ps        390 ps
``alert_ready``                         in    core_clk   357 ps        357 ps
``alert_valid``, ``alert_src``,         out   core_clk   357 ps        357 ps
``alert_estimate``, ``alert_ports``,
``alert_epoch``
``ctl_req``, ``ctl_write``,             in    cfg_clk    5 ns          5 ns
``ctl_addr``, ``ctl_wdata``
``ctl_ack``, ``ctl_rdata``              out   cfg_clk    5 ns          5 ns
``scan_in[7:0]``                        in    core_clk   330 ps        3 ns
``scan_out[7:0]``                       out   core_clk   330 ps        3 ns
``scan_in[8]``, ``scan_out[8]``         both  cfg_clk    3 ns          3 ns
``scan_en``                             in    core_clk   held at 0     3 ns
``core_rst_n``, ``cfg_rst_n``           in    none       714 ps max    714 ps max
======================================  ====  =========  ============  ============

``core_clk`` has a period of 714 ps in ``func`` and 10 ns in ``shift``.
``cfg_clk`` has 10 ns in both. Both carry 21 ps of setup and 8 ps of hold
uncertainty and a 5% derate early and late. The block was closed with a
``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every output. In
``func`` the scan ports carry no function, but the chains' ends are still
timed, at half a core cycle less 27 ps for the port buffer.

The engines' own budgets are derived from the top's in the constraints
document (Timing constraints, section Engine port budgets). They matter only
to a team that reuses the engine views, since every engine pin faces a top
buffer or a top register.

==============================  =========  ===============  ==================
Engine ports                    Dir        ``func``         ``shift``
==============================  =========  ===============  ==================
``desc_*``                      in         380 ps           380 ps
``threshold``, ``epoch``,       in         120 ps           120 ps
``rst_n``
``vrd_*``, ``rpt_*``            out        100 ps, min      100 ps, min -40 ps
                                           -40 ps
``scan_in``                     in         357 ps           5 ns
``scan_out``                    out        357 ps, min      5 ns, min -30 ps
                                           -30 ps
``scan_en``                     in         held at 0        3.5 ns
==============================  =========  ===============  ==================

Clocks
------

``core_clk`` enters at mid-height on the east edge, and a trunk in the east
strip feeds each engine's clock pin and the top's own registers and macros.
Inside an engine the clock runs from its pin to the middle of the strip and
out in matched legs, so its intake, row and output registers share one
insertion delay. ``cfg_clk`` has a small tree of its own in the control
port. The two clocks are asynchronous to each other.

The insertion delays below are read from the views of the final databases,
engine-route-05 for the engine and top-route-10 for the top. Each
is the late arrival at the register clock pins, counted from the level's own
clock pin with no source latency, as mean and range in ps. The engine's
figure leaves out its banks. The top's figure counts the top's own registers
only, without the engines and the watch macros.

==============  ============  =========  ======================  ======================  ======================
Level           Clock         Registers  slow                    typical                 fast
==============  ============  =========  ======================  ======================  ======================
``ssd_engine``  ``core_clk``  7,514      286.9 (270.0 to 301.1)  218.7 (206.5 to 228.2)  181.1 (167.6 to 189.4)
``ssd_top``     ``core_clk``  10,273     461.1 (435.4 to 508.1)  337.7 (316.1 to 377.3)  269.1 (249.9 to 303.7)
``ssd_top``     ``cfg_clk``   72         65.7 (63.8 to 67.2)     48.3 (46.3 to 49.7)     38.6 (36.6 to 40.1)
==============  ============  =========  ======================  ======================  ======================

The top's Liberty carries the paths from ``core_clk`` and ``cfg_clk`` to its
registers as clock tree path arcs, so a chip clock tree that reads them can
balance to the registers inside the block.

The engine expects its registers to be balanced to the top's registers that
trade data with it (its report queue, its threshold and epoch registers and
its verdict output registers) within the 30 ps allowance of the constraints
document (Timing constraints, section Engine port budgets). The top's flow
balances them twice. After the tree is built, it adds delay buffers ahead of
each engine's clock pin on estimated wires. After routing, its ECO measures
each engine again on the extracted wires at SS and FF, taking the mean of the
early and late edge at the engine's pin plus the engine's published
insertion against the mean at those top registers, and trims it with delay
cells east of its report-queue column while they bring the worse corner
nearer. Flat timing of the die checks the result against the 30 ps: on
top-route-10 the engines' port flops sat -15.6 to +8.9 ps from their top
partners at SS and +17.7 to +20.6 ps at FF. A chip that reuses the engine
views elsewhere must meet the same balance.

The published insertion is the late arrival, which carries the engine's 5%
late derate, while the top's side is the mean of the early and late edge, so
that measure puts each engine 8 to 14 ps later against the top than flat
timing finds it. The 1.5 GHz grade's top therefore measures as flat timing
does (``TOP_ENGINE_TRIM_MEASURE = flat``): the top's flops at either end of
the paths through the engine's ports, against the insertion taken back to
the mean of the early and late edge by the derates of the engine's view
constraints. It trims only an engine more than 24 ps off, with the cell that
delays it least while bringing both corners within 24 ps (a BUFx4f SLVT on
engines 1 and 2, about 25 ps at SS), since the paths out of the engine lose
what its clock gains. A chip team that balances to the engine's views should
take the mean insertion in the same way (the late figure over 1.05, at each
corner).

Reset
-----

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each goes
into a two-flop synchronizer in its own domain and then resets that domain
synchronously, so the clock must run while its reset is low. The two resets
are independent and may be asserted and released in any order, with one
exception at power-up from release 1.2: ``core_rst_n`` must stay low until 4
``cfg_clk`` edges after ``cfg_rst_n`` has fallen, because until the control
reset reaches them the control side's copies of a request are random, and the
core side could otherwise serve one as its logic leaves reset (a random write
to a counter would then clear it). The times below are from the interface
specification (section Resets). The
synchronizer can see either edge of a reset one cycle later, which is the
value given in parentheses.

============================================  ==========================================
Event                                         Timing
============================================  ==========================================
minimum low time of ``core_rst_n``            4 ``core_clk`` cycles
minimum low time of ``cfg_rst_n``             4 ``cfg_clk`` cycles
``core_rst_n`` rises between edges k-1 and k  the top's own logic leaves reset at edge
                                              k+3 (k+4), and ``alert_valid`` is 0 until
                                              then
first accepted descriptor                     sampled at edge k+7 on all four ports
                                              (k+6 may be taken or ignored, k+5 and
                                              earlier are ignored)
control request pending through the reset     served at a core edge from k+3 to k+5
``core_rst_n`` falls between edges m-1 and m  descriptors sampled at m-9 or earlier get
                                              their verdicts, and from edge m+8 (m+9)
                                              ``vrdp_valid`` is 0 until the first
                                              accepted descriptor's verdict
``cfg_rst_n`` rises between edges j-1 and j   first request taken at ``cfg_clk`` edge
                                              j+2 (j+3), ``ctl_ack`` is 0 during reset
============================================  ==========================================

A core reset clears the sketches, the report queues, the watch table, the
alert queue and the counters, sets both thresholds to 0xFFFF and ``EPOCH``
to 0, and leaves the control side alone. With the reset thresholds no verdict
is over and no alert is raised, so the usual bring-up is to release both
resets and then write ``VRD_THRESHOLD``, ``ALERT_THRESHOLD`` and ``EPOCH``
over the control port. A control reset alone leaves the core and its traffic
alone. A transfer cut by it is abandoned, and a write that had already landed
stays.

From release 1.2 a write to one of the seven statistics counters clears it
and returns on ``ctl_rdata`` the value that it cleared, so software that adds
up what its clears return counts every event (interface specification,
section Counter clears against counted events). A clear cut by a control
reset may have landed without its value being seen.

Scan
----

Scan is full mux-D scan with nine chains. Chains 0 to 7 are on ``core_clk``
and run from ``scan_in[k]`` on the north edge through ``u_engine0`` to
``u_engine3``, across the channels, then through one band of the top's own
``core_clk`` flops to ``scan_out[k]`` on the south edge. Chain 8 holds the 72
``cfg_clk`` flops of the control port. No chain mixes clocks. Chains 0 to 6
invert from input to output and chains 7 and 8 do not, because ASAP7's scan
flop has only an inverted output and the number of flops differs. The
lengths were traced by the scan shift simulation of the whole die on the
final netlists of engine-route-05 and top-route-09 (top-route-10 changed
only timing cells).

=====  ============  ============  ========  ===========  =======
Chain  Clock         Each engine   Top       Whole die    Shift
=====  ============  ============  ========  ===========  =======
0-6    ``core_clk``  940           1,285     5,045        50.5 us
7      ``core_clk``  934           1,278     5,014        50.1 us
8      ``cfg_clk``   none          72        72           0.7 us
=====  ============  ============  ========  ===========  =======

That is 40,401 scan flops in all (7,514 in each engine and 10,345 in the
top). Both clocks shift at 100 MHz, so one load of the longest chain takes
5,045 cycles. The scan shift simulation of each level and of the whole die
(``make scan-shift-die``) shifted every chain without error (5,301 cycles at
10 ns).

``scan_en`` is held at 0 by case analysis in ``func``. In ``shift`` it is
timed as an input on ``core_clk``'s 100 MHz shift clock, with the 3 ns scan
budget from the top's pin into every scan flop's ``SE`` pin and every clock
gate's test enable. The 72 ``cfg_clk`` flops take it as a path from
``core_clk``, because the tester drives both shift clocks from one clock. The
engines take 3.5 ns for ``scan_en`` in ``shift``, which is the top's 3 ns plus
up to 500 ps for the top's ``scan_en`` tree, and each level buffers it at its
pin. Both levels' timing ECO repairs its hold and slew in ``shift``, and flat
timing of the die checks it across the engine boundary. No capture mode is
specified, and the Liberty views are written in ``func``, where ``scan_en``
has no arc. The chip's test timing must therefore come from the block's
``shift`` constraints.

Power
-----

Both levels have one supply pair, ``VDD`` and ``VSS``. The engine's grid
ends on M6, where its supply pins are. The top's M7 straps cross every M6
strap of the same net, and M8 and M9 form the mesh that takes the chip's
bumps. The engine's LEF gives each M6 strap's pin as pieces, one centred on
each crossing of the top's M7 strap of that net (10.26 um long at a 10.8 um
pitch, 360 for VDD and 348 for VSS), so that a drop analysis of the top
draws the engine's current where the metal does. The metal of the strap is
whole. The engine's pieces only line up with the M7 mesh where the top
places it (x = 6.912 um, the mesh offset and pitch of the table below), and
the top's flow checks that after building its grid.

=====  ==========  ============================================  ==============================
Layer  Direction   ``ssd_top``                                   ``ssd_engine``
=====  ==========  ============================================  ==============================
M1,    horizontal  rails of 0.018 um on every row                rails of 0.018 um on every row
M2
M5     vertical    0.12 um, pitch 2.7 um where the top has       0.12 um, pitch 2.7 um, and
                   rows, and 1.8 um over the watch macros        1.8 um over the banks
M6     horizontal  0.288 um, pitch 5.4 um where the top has      0.288 um, pitch 5.4 um,
                   rows                                          supply pins
M7     vertical    0.544 um, pitch 10.8 um over the whole die    none
M8     horizontal  1.6 um, pitch 21.6 um                         none
M9     vertical    1.6 um, pitch 21.6 um, supply pins            none
=====  ==========  ============================================  ==============================

Pitches are those of one net. The top's drop figures assume the chip's bump
array of the design plan (section Power, Feed points). Each rail has 119
bumps, a column on every one of its M9 straps (17 columns 21.6 um apart) and
seven rows 41.0 um apart. The VSS columns
stand 10.8 um west of the VDD columns and the rows of the two rails
alternate 20.5 um apart, so the nearest bumps of the two rails are 23.2 um
apart. Every bump lands on an M9 strap of its own net. The pads are taken as
12 um, and each bump feeds five points along its strap, at -6, -3, 0, 3 and
6 um from its centre.

=====  ==============================  ==============================  =====
Rail   x of the columns, um            y of the rows, um               Bumps
=====  ==============================  ==============================  =====
VDD    17.28 + 21.6 i, i = 0 to 16     11.0 + 41.0 j, j = 0 to 6       119
VSS    6.48 + 21.6 i, i = 0 to 16      31.5 + 41.0 j, j = 0 to 6       119
=====  ==============================  ==============================  =====

The specification's static drop limit is 3% per rail in all. Because the
drops of the two levels add, it is shared as 1% inside an engine and 2% in
the top. The engine's analysis feeds it at the top's M7 landings and takes
them as ideal. The top's analysis feeds it at the bumps.

=============  =====  ================================================  ===================
Level          Limit  Figure                                            Run
=============  =====  ================================================  ===================
engine         1%     VDD 0.56%, VSS 0.50% at 127.0 mW                  engine-route-06
top            2%     VDD 1.57%, VSS 1.10%, each engine at 127.0 mW     top-route-11
=============  =====  ================================================  ===================

The engine's analysis feeds it at the top's M7 landings and takes them as
ideal, so the two figures add: 2.1% at worst against the 3% in all. The
top's worst VDD point is engine ``u_engine2`` and its worst VSS point a
clock buffer at the east edge. Until release 1.0 the engine's pins were drawn over the whole strap,
which put every engine's current into the top's mesh at the strap's middle,
and the top read 19.4% (VDD) and 13.3% (VSS) there.

Reset pins in the Liberty view
------------------------------

In the top's Liberty views ``core_rst_n`` has setup and hold arcs to
``core_clk``, and ``cfg_rst_n`` to ``cfg_clk``. They are there because the
timing model drops the block's maximum-delay exceptions and keeps the paths
to the synchronizers as ordinary ones. The hold arc of ``core_rst_n`` asks
for 324 to 432 ps at the slow corner and 193 to 246 ps at the fast corner,
by slew and load (views of top-route-05), which an asynchronous reset has no
reason to meet. The resets are asynchronous and each goes straight into its
two-flop synchronizer. Their budget is the 714 ps maximum delay from the pin to the synchronizer's first
stage (Timing constraints, section Crossings), which is part of the block's
own timing, with no hold check. At the chip these arcs should be cut, for
example by a false path to the two pins. A reset source only has to be free
of glitches and meet the minimum low times of `Reset`_.

Typical-only SRAM models
------------------------

The four watch macros (``fakeram_256x128`` and ``fakeram7_256x32``, two of
each) and the 128 sketch banks of the engines (``fakeregfile_64x64``, 32 an
engine) each have a single typical Liberty view. It is read at every corner
with a 10% cell derate, twice the cells' 5%. Every figure that rests on
these models is therefore an estimate:

* Setup and hold slack on paths into and out of the macros, among them the
  engine's SRAM read cycle and the watch table's read-merge-write pipeline.
* The macros' hold requirement of 50 ps at their inputs, most of which is
  taken off by clocking the banks and watch macros about 50 ps ahead of the
  registers.
* The power of both levels, which takes the macros' clock energy from these
  views (1.345 pJ an edge on each clock pin of a 64x64 bank) and adds the
  stated 2.0, 4.5 and 1.5 mW a macro. Every drop figure in `Power`_ rests on
  it.

The 1.5 GHz grade
-----------------

Release 1.3 adds a speed grade of release 1.2 with ``core_clk`` at 666 ps
(1.5015 GHz; the target is a period of at most 667 ps, and 666 ps is the
period at which the grade's testbench cases can be made). Its function, die,
macros, floorplan, pins and pin order are release 1.2's: each level of the
grade places every signal pin where the release's final DEF has it, so the
LEF footprints of both levels are the release's, pin for pin. The supply
pins and the feed points are the same too. What differs for the chip:

* The clock: ``core_clk`` at 666 ps, not 667 ps. The design's crossings are
  timed at that ratio to ``cfg_clk``, and the testbench ran at it.
* The constraints: ``flow/constraints/ssd_engine-1500mhz.func.sdc``,
  ``ssd_top-1500mhz.func.sdc`` and ``ssd_top-1500mhz.shift.sdc``, written
  from the release's with the period and the crossings' bounds at 666 ps.
  Every port budget above stays as it is.
* The timing views, netlists, SPEF and GDS, which come from the grade's own
  layouts. A new tape-out of the 1.5 GHz product takes the grade's top with
  ECO 2 and ECO 3 (release 1.6): its hand-off set is ``make
  grade-eco3-handoff GRADE=1500mhz``, under ``build/1500mhz/handoff-eco3``,
  with the same files and manifest as the release's. The sets before it keep
  control-port faults: ``make grade-eco2-handoff GRADE=1500mhz`` that of
  design review case R6, ``make grade-1500mhz-handoff`` those of R5 and R6.
* The insertion delays, from the grade's views (slow corner, mean and
  range in ps): the engine 291.4 (275.9 to 301.7), the top's ``core_clk``
  registers 471.3 (447.1 to 500.0) and its ``cfg_clk`` registers 67.8
  (66.3 to 69.2). The release's are 286.9 and 420.1 at the same corner.
* Power and drop, on the grade's own workload at 666 ps: 131.0 mW an engine
  and 553.7 mW for the die. The SRAMs' share is the 1.4 GHz figure of the
  limits; scaled to 666 ps the die draws about 573 mW (release notes,
  release 1.3).

Both levels of the grade are signed off at 666 ps (run release-1.3-666),
with the testbench, gate-level runs, coverage, mutants, power and drop judged
on the grade's own cases.

Revision B
----------

Release 1.4 adds revision B of the 1.4 GHz product: release 1.2 laid out
anew at both levels with spare cells, so that a fix found after tape-out can
be made in metal and vias only. A new tape-out of the 1.4 GHz product takes
revision B's top with ECO 2 and ECO 3 (release 1.6), and release 1.2's
layout stays as the record of what was taped out before. Function, ``core_clk`` at 714 ps, constraints, port budgets,
outline, pins and pin order, supply pins and feed points are release 1.2's:
each level places every signal pin where release 1.2's final DEF has it, so
the LEF footprints are the same pin for pin, and the constraint files in
``flow/constraints`` are the release's own. What differs for the chip:

* Spare cells in both levels, named ``spare_c<cluster>_<kind><n>``, with
  their tie nets ``spare_c<cluster>_lo<n>`` and ``_hi<n>``: 840 in each
  engine (15 clusters) and 1,311 in the top (23 clusters), 4,671 on the die.
  They are fixed and ``dont_touch`` (the flip-flops are fixed only), their
  inputs are tied and their outputs open, and they are on no scan chain and
  no clock. A metal fix reconnects their pins on the routed databases; the
  design plan's section Spare cells lists the kinds, the clusters and two
  worked changes. A fix frees the spares that it takes from ``dont_touch``
  and protects them again, as the trial of change 2 does
  (``flow/ssd_engine/spare_change2.tcl``, run revb-change2-01). Their place
  in each level is in the spare listing (``spares.csv`` beside each final
  DEF) and in the pictures
  ``doc/engine_layout_revb.png`` and ``doc/die_layout_revb.png``.
* The timing views, netlists, SPEF and GDS, which come from revision B's
  own layouts. The hand-off set of a new tape-out is ``make
  grade-eco3-handoff GRADE=revb``, under ``build/revb/handoff-eco3``, with
  the same files and manifest as the release's. The sets before it keep
  control-port faults: ``make grade-eco2-handoff GRADE=revb`` that of design
  review case R6, ``make grade-revb-handoff`` those of R5 and R6.
  The netlists hold the spares, so a netlist comparison with release 1.2's
  must leave out the ``spare_`` instances.
* The insertion delays, from revision B's views (slow corner, mean and range
  in ps, run release-1.4-02): the engine 288.6 (276.7 to 303.2), the top's
  ``core_clk`` registers 437.6 (422.1 to 467.3) and its ``cfg_clk``
  registers 68.6 (67.1 to 69.6).
* Power and drop, on the release's workload: 127.3 mW an engine and
  537.5 mW for the die, 0.54% in the engine and 1.58% in the top (release
  1.2: 127.0 mW, 535.8 mW, 0.56% and 1.57%).

Open items
----------

The sign-off pending list is empty. ``make signoff`` signs off the two
products, their tops with ECO 3 and their engines, from a clean checkout,
and all four gave SIGNOFF PASS in run release-1.6-02, with every one of the
project's own checks passing. The configurations of earlier releases passed
in run release-1.5 and are records; their final DEFs are held to that run's hashes.
ECO 3's register, ``u_ctl_regs.served`` (on revision B the spare flop
``spare_c11_ff0``), has no reset and is on no scan chain. The release notes give the weaknesses that remain,
among them the typical-only SRAM views above, the reset arcs of the top's
Liberty view, the grade's small setup slack at the top, and revision B's
worked changes: change 1 is traced but not made, and change 2 was made in
metal only on a copy of the routed engine as a trial that closes by the
flow's timing and is proved, but is not signed off.
