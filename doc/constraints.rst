Timing constraints
==================

Queanbeyan-SSD is timed at two levels, the hardened engine (``ssd_engine``)
and the top (``ssd_top``), each in two modes. Every level and mode has one
SDC file in ``flow/constraints``, in picoseconds and femtofarads as ASAP7's
Liberty is:

==========  ==========================  ==========================
Level       ``func``                    ``shift``
==========  ==========================  ==========================
top         ``ssd_top.func.sdc``        ``ssd_top.shift.sdc``
engine      ``ssd_engine.func.sdc``     ``ssd_engine.shift.sdc``
==========  ==========================  ==========================

The same files serve synthesis, the layout flow and sign-off. They name only
ports and leaf cells, and the scan ports exist in the RTL from the start, so
every file can be read on the synthesized netlist as well as on the routed
database.

Clocks and modes
----------------

============  ==========  ==========  ========================================
Clock         ``func``    ``shift``   Reaches
============  ==========  ==========  ========================================
``core_clk``  714 ps      10 ns       engines, watch table, queues, core side
                                      of the control port
``cfg_clk``   10 ns       10 ns       control side of the control port (top
                                      only)
============  ==========  ==========  ========================================

Both clocks carry 21 ps of setup and 8 ps of hold uncertainty in both modes.
``scan_en`` is held at 0 by case analysis in ``func``. In ``shift`` it is
left free and timed as an input on ``core_clk`` with the scan ports' budget
(3 ns at the top's pin). The 72 ``cfg_clk`` flops take it as a path from
``core_clk``, because the tester drives both shift clocks from one clock; an
input delay on ``cfg_clk`` as well would pair ``cfg_clk``'s early launch
with ``core_clk``'s late capture, which flat timing showed as a hold miss of
166 ps that shifting never meets. Its own transition is checked into every
scan flop's ``SE`` pin and every clock gate's test enable, for setup and
hold. With ``scan_en`` free, ``shift`` also times the functional paths at 10
ns, which the 714 ps checks of ``func`` already cover. The scan flops'
``SI`` checks do not depend on ``SE`` in ASAP7's Liberty, so the chains are
timed in ``func`` as well. The layout flow times ``func`` only, so the hold
stage after routing repairs both modes, ``shift`` last (see the flow's hold
ECO stage): ``scan_en`` reaches its enables with almost no delay and its
tree needed a few buffers for hold at both levels.

What is not timed: a capture cycle, in which ``scan_en`` falls and the next
edge captures functional data, because the specification names no capture
mode. The fall of ``scan_en`` is checked against the shift clock only.

On-chip variation is a derate of 5% early and late on every cell and net.
The macros whose Liberty is typical only get 10% on their cell delays:
``fakeregfile_64x64`` in the engine and wherever an engine is read flat,
``fakeram_256x128`` and ``fakeram7_256x32`` at the top. The engine's own
view at the top gets 10% as well unless it is given for each corner, which
the sign-off configuration states with the mode variable ``ENGINE_VIEWS =
corners``. Slack that rests on these macros is an estimate.

Before clock tree synthesis the clocks are ideal. The flow sources the same
SDC again after the tree is built, with ``::clock_tree_built`` set to 1. The
files then propagate every clock, and the port delays count from the
register nearest the mean clock arrival, found by sign-off's
``at_mean_arrival``. Before the tree that helper returns the plain clock, so
the figures below mean the same thing at every stage.

Every input has a ``BUFx2_ASAP7_75t_R`` driver, clocks included, and every
output a 4 fF load. A timing view written for the top must come from a copy
without the ``set_driving_cell`` lines, because the view writer would
otherwise count the clock port's driver into every arc.

Clock skew
----------

The sign-off figure for skew is the spread of the registers' clock arrival
(the mean of the early and late edge) over a level's own registers, at the
worst corner. Macro clock pins are left out, so neither the engines' pins
nor the SRAMs' count. The engine's is 32 ps (engine-route-05).

The top's was 67 ps in release-1.0. The latest registers were the watch
table's 32 carry registers behind one clock gate. Synthesis had left that
gate as an ICGx1 beside its enable logic, and its registers span 135 um, so
its leaf net alone took 65 ps. The alert queue's gates came next. The
earliest registers were ungated watch-table flops in the north. None of
this was intended. The top's 250 register gates now move to the middle of
their registers and are sized to ICGx4 before the tree is built, which
brought the skew to 47.4 ps, the port skew at SS from 29.6 to 17.0 ps and
the mean latency from 453 to 413 ps (top-route-11). What remains is mostly
the tree itself. Its north and south halves differ by about 12 ps, and
gated registers arrive about 7 ps after ungated ones.

Two offsets are deliberate and not part of the figure. The watch macros'
clock pins lead the registers by about 50 ps for their input hold, and each
engine's clock pin leads by the engine's published insertion delay, so
that the engine's registers fall among the top's (within the 30 ps that
flat timing allows).

Top port budgets
----------------

These are the specification's budgets (design plan, section Floorplan), all
from the mean clock arrival, with a minimum of 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Ports
     - Clock
     - Budget
     - Modes
   * - ``descp_*`` (in)
     - ``core_clk``
     - 320 ps
     - both
   * - ``vrdp_*`` (out)
     - ``core_clk``
     - 390 ps
     - both
   * - ``alert_ready`` (in), the other ``alert_*`` (out)
     - ``core_clk``
     - 357 ps
     - both
   * - ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata`` (in),
       ``ctl_ack``, ``ctl_rdata`` (out)
     - ``cfg_clk``
     - 5 ns
     - both
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 3 ns
     - ``shift``
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 3 ns
     - both
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 330 ps
     - ``func``

In ``func`` the scan ports carry no function, but the path from a chain's
last flop to ``scan_out`` and from ``scan_in`` to the first flop's scan pin
still exist. We time them instead of cutting them: the engine at the end of
the chain takes half a core cycle (357 ps), and the top's port takes the
other half less 27 ps for its port buffer and wire. The
descriptor, verdict and alert ports keep their functional budgets in
``shift``, where the 10 ns clock leaves them slack.

Engine port budgets
-------------------

Every port of the engine faces either a top buffer or a top register placed
beside the engine, so its budget is the top's budget, or the top register's
timing, plus what the top puts between that point and the engine's pin.
We allow 30 ps for the clock balance between the levels. After the tree is
built, the top's flow compares each engine's clock pin plus the engine's
published insertion delay (slow corner) with the mean arrival at the top's
registers that trade data with that engine, and puts delay cells ahead of
the engine's clock pin while each one brings the two nearer (8 ps is left
as it is). Flat timing of the die measures the difference between the
engine's port flops and those top flops on the final layouts at both
corners and fails above 30 ps. Cell
figures are OpenSTA's for single cells from ASAP7's LVT Liberty at the slow
corner: a ``BUFx2`` driving one flop takes about 20 ps (32 ps into 4 fF), and
a ``DFFHQNx1`` about 47 ps from clock to output, with about 16 ps of setup.

============================  =========  ======  ==============================
Ports                         Max        Min     Derivation of the maximum
============================  =========  ======  ==============================
``desc_*`` (in, west)         380 ps     0       top budget 320, port buffer
                                                 20, 5 um of wire 10, balance
                                                 30
``threshold``, ``epoch``,     120 ps     0       top register clock to output
``rst_n`` (in, east)                             47, buffer and wire 40,
                                                 balance 30
``vrd_*``, ``rpt_*``          100 ps     -40 ps  top register setup 16, wire
(out, east)                                      and buffer 40, balance 30,
                                                 rounded up
``scan_in`` (in, north)       357 ps     0       half of a 714 ps cycle
                              (5 ns)             (``shift``: half of 10 ns)
``scan_out`` (out, south)     357 ps     -30 ps  as ``scan_in``
                              (5 ns)
``scan_en`` (in, north)       3.5 ns     0       ``shift`` only: the top's 3 ns
                                                 and up to 500 ps of its
                                                 ``scan_en`` tree
============================  =========  ======  ==============================

For example, a descriptor bit that the parser launches 320 ps after the
top's mean clock arrival reaches the engine's ``desc_src`` pin by about
350 ps. If the engine's registers are clocked 30 ps early against the top's,
that is 380 ps on the engine's own clock, which leaves 313 ps of the 693 ps
setup window for the wire to the input register at the west end.

The input minimums are the top's own (0 ps). Hold into the engine is
repaired on the top's side, where the top's sign-off sees the engine's
Liberty, and the descriptor ports have their hold cells in the west port
column. The verdict and report outputs are held by the engine instead:
each of their bits feeds eight registers of a report queue in the top (its
head and seven body entries), so a hold cell at the engine's output
register does the work of eight in the crowded east strip. The engine holds
them 40 ps past its own clock (minimum output delay -40 ps), which covers
the 30 ps balance allowance and the top registers' hold time. The scan
chains are the other exception. A chain runs from ``scan_out`` of one
engine straight into ``scan_in`` of the next, across a channel that holds
no cells, so each engine holds ``scan_out`` 30 ps past its own clock to
cover the skew between two engines. A chain shares one cycle between two
engines, so each side of the boundary gets half of it.

The engine's budgets are stated in its sign-off configuration
(``signoff/ssd_engine.toml``), since they follow the implementation and are
not the specification's.

Crossings
---------

``cfg_clk`` and ``core_clk`` are unrelated. No clock groups are set, so
every path between them either has a bound below or is timed, and the
bounds name their start and end registers. Each bound is a
``set_max_delay -ignore_clock_latency`` of 714 ps, the specification's
longest, with ``set_false_path -hold`` on the same paths.

=================================  ==================  ======================
From                               To                  Scheme
=================================  ==================  ======================
``u_ctl_bridge.request``           ``u_ctl_regs.``     synchronizer
(cfg_clk)                          ``u_request_sync``
                                   first stage
``u_ctl_regs.core_ack``            ``u_ctl_bridge.``   synchronizer
(core_clk)                         ``u_ack_sync``
                                   first stage
``u_ctl_bridge.access_write``,     core_clk            qualified by the
``access_address``,                registers           synchronized request
``access_data`` (cfg_clk)
``u_ctl_regs.core_rdata``          ``u_ctl_bridge.``   qualified by the
(core_clk)                         ``ctl_rdata``       synchronized
                                                       acknowledge
``core_rst_n`` (pin)               ``u_core_reset_``   synchronizer
                                   ``sync`` first
                                   stage
``cfg_rst_n`` (pin)                ``u_cfg_reset_``    synchronizer
                                   ``sync`` first
                                   stage
=================================  ==================  ======================

The qualified paths are safe because their sources do not move while they
are read. The control side loads the access copies at the same
``cfg_clk`` edge as the request and holds them until the acknowledge has
dropped. The core reads them only after the request has passed its two
synchronizer flops, at least two core cycles later (interface
specification, section Control port). Likewise the core loads
``core_rdata`` with the acknowledge, at the first access of a request only,
and holds it until it has seen the request low, and the control side
captures it only two ``cfg_clk`` edges after the acknowledge enters its
synchronizer. The bound of 714 ps keeps each data path well inside that
margin. The hold on ``core_rdata`` through a repeated access after a core
reset is ECO 3's (design review, case R6): in the tops before it, a core
reset in mid-read can make the core load ``core_rdata`` again within a core
period of the capturing edge, so the reason holds only for the tops with
ECO 3. The testbench checks the crossing itself in the project's RTL runs.

The crossing schemes are listed in the top's sign-off configuration. In
``shift``, where ``scan_en`` is timed and not held, the reset pins still
reach their synchronizers' first flops, and the entry there is of the
scheme "reset": the tester holds both resets still while the chains shift.
The engine has one clock and no crossing. Its ``rst_n`` comes from a top
register and is an ordinary synchronous input.

Exceptions
----------

Each exception carries its reason in a comment right above it. The full
list:

* ``set_case_analysis`` on ``scan_en`` in ``func`` (both levels);
* the twelve crossing exceptions above (top only).

There is no false or multicycle path inside one clock.

Speed grades
------------

The 1.5 GHz grade of release 1.2 (``GRADE=1500mhz``, built under
``build/1500mhz``) is timed by the release's constraints with ``core_clk``
at 666 ps (1.5015 GHz). Its files are written from the release's by
``scripts/grade_files.py``, which takes the period from
``flow/grades/1500mhz.mk``, and checked against them by ``make
grade-files``: ``ssd_engine-1500mhz.func.sdc``, ``ssd_top-1500mhz.func.sdc``
and ``ssd_top-1500mhz.shift.sdc``, the design files ``designs/*-1500mhz.json``
and the sign-off configurations ``signoff/*_1500mhz.toml``. The engine's
``shift`` file has no core period in it and is read as it is. Only two
things change: the period, and the crossings' bounds of one core period,
which become 666 ps. The uncertainties (21 ps setup, 8 ps hold), the
derates and every port budget stay. The top's budgets are the neighbours'
absolute delays, and the engine's are derived from the top's, so neither
moves with the period. What they leave inside the engine's 645 ps setup
window (666 ps less 21 ps) is:

=========================  ========  ===========================================
Ports                      Budget    Left at 666 ps
=========================  ========  ===========================================
``desc_*`` (engine)        380 ps    265 ps to the west input register
``threshold``, ``epoch``   120 ps    525 ps
``vrd_*``, ``rpt_*``       100 ps    545 ps from the east output register
``descp_*`` (top)          320 ps    325 ps to the engine's pin and port buffer
``vrdp_*`` (top)           390 ps    255 ps from the verdict output registers
``alert_*`` (top)          357 ps    288 ps
=========================  ========  ===========================================

The scan ports keep their functional budgets (357 ps at the engine, 330 ps
at the top). In ``func`` a scan flop's scan input is not timed with
``scan_en`` held low, so the two halves may add up to more than the period.

The balance between the levels keeps its allowance of 30 ps: it is the
engine's port budgets' own term, and it is below the sign-off command's
5% of the period for port registers (33 ps at 666 ps).

Why 666 ps
~~~~~~~~~~

The target is 1.5 GHz, a period of at most 667 ps, and the sign-off
configurations bind ``period_ns`` to at most 0.667. The grade runs one
picosecond faster because its testbench needs cases made for its own period,
and the cases cannot be made at 667 ps. The model predicts every crossing
between ``core_clk`` and ``cfg_clk`` (10 ns, first edge at 2,468 ps), so it
stops a run in which a core edge and a ``cfg_clk`` edge fall on the same
picosecond, since the design's answer would then depend on which clock wins.
At 667 ps some core edge meets a ``cfg_clk`` edge once in every 5,000 core
cycles, whatever the phase, and the longest case runs 6,677 cycles. At
666 ps every core edge falls on an odd picosecond (666 e - 333) and every
``cfg_clk`` edge on an even one (2,468 + 5,000 k), so they never meet. An odd
period would not serve either: the testbench makes the clock from a half
period in whole picoseconds.

The grade's cases are in ``tests/cases-1500mhz``, made by the release's
generator with ``--core-period-ps 666``, and its README says case by case
what differs from the 714 ps cases. ECO 1's cases at 666 ps are made by
``make grade-1500mhz-cases-eco1`` from its patched copy. At 714 ps the
generator still writes the release's cases and ECO 1's byte for byte
(``make case-sums``). The testbench itself is the release's.

Clock skew
~~~~~~~~~~

The grade's top keeps a clock skew of about 48 ps by the sign-off figure
(47.8 ps in run release-1.3-666-02, 47.2 ps in release 1.2; the grade's engine has
23.5 ps). The figure is the spread of the top's registers, and it sits in
the tails: on the placed tree of the 667 ps layout, 98% of the registers
arrived within 17.5 ps of each other. The earliest registers are the control
port's counters under the north pins, the latest the watch table's stage 1
and 2 registers. The tree has to be long, because the top's registers must
arrive with the engines' registers, which lie about 290 ps (slow corner)
behind the engine's clock pin, so the top's tree is about 430 ps deep at the
slow corner. We tried three changes on the grade's top at 667 ps, each
judged at the tree builder's report after placement (run top-1500-cts-01):
a skew bound of 12 ps instead of 25 ps left the tree's own skew at 36.5 ps
(36.8 ps before), a tree built without looking at the data paths had
42.6 ps, and evening out the placed tree made it worse and was taken back by
the tool. A shorter tree would need a shorter one in the engine, and that
moves the balance between the levels that the engine's port budgets rest
on. So we keep it, and what it costs is already in the sign-off slack, which
times every path with its own two clock arrivals.

Power and drop
~~~~~~~~~~~~~~

The grade's power and drop come from its own workload: the ``workload`` case
at 666 ps, run on each level's netlist. The sign-off command adds each SRAM's
power from the limits (``macro_mw``), which is the 1.4 GHz figure: 2.0 mW a
64x64 bank, 4.5 mW a 256x128 and 1.5 mW a 256x32 macro. That part of the
current does not follow the period, so we also give the drop with the SRAMs
scaled to 666 ps by frequency, 2.14 mW, 4.82 mW and 1.61 mW (714/666 of the
limits). The static drop is proportional to the current, so the scaled drop
is the command's drop times the scaled power over the command's power. For
the engine that is 0.546% x (131.05 + 32 x 0.144) / 131.05 = 0.565%
(run release-1.3-666: 131.05 mW, of which 64.0 mW is the 32 banks' limit figure).
For the top the command takes each engine's power from the engine's own
run, so the die draws 553.7 mW, of which 268.0 mW is the SRAMs' limit figures
(128 banks and the four watch macros), and drops 1.63% on VDD and 1.12% on
VSS. With the SRAMs scaled the die draws 573.0 mW, and the drop on VDD is
1.63% x 573.0 / 553.7 = 1.69%, against the top's 2%.

Open points
-----------

* ``scan_en`` is timed in ``shift`` only; a capture mode, in which its fall
  is followed by a functional capture, would need a third SDC.
* The crossing exceptions name cells of the flat netlist (``u_ctl_bridge.``
  and so on). A netlist that keeps the control port's modules apart would
  need ``/`` in those names.
* The skew allowance of 30 ps between levels and between engines is an
  assumption until the top's tree is built. Flat timing across the levels
  is the check that closes it.
