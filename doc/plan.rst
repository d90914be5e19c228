Queanbeyan-SSD design plan
==========================

Queanbeyan-SSD finds superspreaders, sources that contact unusually many
destinations, on the four 800GbE ports of the 3.2 Tb/s network security
monitor. Each port has its own engine, a hardened partition (``ssd_engine``)
that takes one descriptor every core cycle and returns a verdict exactly 16
cycles later. Flagged sources are reported to a 512-entry watch table in the
top level (``ssd_top``), which merges them across ports and issues alerts.
The block is built on ASAP7 at 1.4 GHz under the memory release that withdrew
the two-port 128x64 shape, so every sketch bank is a two-port 64x64.

This document is the specification. What is seen at the ports and registers,
cycle by cycle, is in the interface specification (``doc/interface.rst``);
this one gives the function, the arithmetic, the pipeline, the floorplan and
the clocking.

Levels, clocks and modes
------------------------

==============  ================================================================
Name            Meaning
==============  ================================================================
``ssd_top``     top level: four engines, report queues, watch table, alert
                queue, control port, reset synchronizers, verdict output
                registers
``ssd_engine``  hardened partition, instances ``u_engine0`` to ``u_engine3``,
                all R0, one module with no parameter override
``core_clk``    714 ps (1.4 GHz) in mode ``func``, 10 ns in mode ``shift``
``cfg_clk``     10 ns in both modes, asynchronous to ``core_clk``, clocks only
                the control port's own side
``func``        functional mode, ``scan_en`` held at 0
``shift``       scan shift, ``scan_en`` held at 1
==============  ================================================================

Resets ``core_rst_n`` and ``cfg_rst_n`` are asynchronous active-low pins.
Each goes through its own two-flop synchronizer and then resets its domain
synchronously, so every flop can be a scan flop (ASAP7's scan flops have no
reset pin). Only control state is reset: valid bits, written bits, queue
pointers, counters, state machines and the control registers. Data registers
are not reset.

Function
--------

Descriptors and slots
~~~~~~~~~~~~~~~~~~~~~

Each engine sees one slot per core cycle. A slot carries the current epoch
and may carry a descriptor (source key ``src[63:0]``, destination
``dst[127:0]``, tag ``tag[15:0]``). The epoch moves down the pipeline with
every slot, valid or not.

An engine behaves exactly as if it handled its slots one at a time in
arrival order, each seeing every update made by the slots before it. The
pipeline, the forwarding paths and the written bits below exist only to give
that result at one slot per cycle. Sections `Sketch state`_ to `Reports`_
define the result.

Hashes
~~~~~~

Every hash is an H3 hash: a constant binary matrix ``Q`` with one row per
input bit, and ``h(x)`` is the XOR of the rows ``Q[i]`` for which ``x[i]`` is
1. The rows come from the xorshift sequence

.. code-block:: text

   step(s) = s ^ (s << 13)      (64 bits, shifted-out bits lost)
   step(s) = s ^ (s >> 7)
   step(s) = s ^ (s << 17)

   s[0] = seed,  s[i+1] = step(s[i]),  Q[i] = s[i+1][63:64-W]

so ``Q[i]`` is the top ``W`` bits of the state after ``i+1`` steps.

==============  =====  =============================  ========================
Hash            W      Input, bit 0 first             Seed
==============  =====  =============================  ========================
row ``r``       8      ``src[63:0]``                   ``0x9E3779B97F4A7C15 + r``
element         40     ``{dst[127:0], src[63:0]}``     ``0xD1B54A32D192ED03``
watch           9      ``src[63:0]``                   ``0xA0761D6478BD642F``
==============  =====  =============================  ========================

The element hash has 192 input bits: bits 0 to 63 are ``src`` and bits 64 to
191 are ``dst``. It is the same in every row and every engine, so register
sets from different ports merge correctly. The RTL holds the matrices as
constants computed at elaboration, and synthesis shares the XOR terms, which
is the approach of "FPGA Based Highly Efficient AES Implementation" (section
II.B, principle of CSE).

From the hashes:

* bucket ``b = row_hash_r(src)``, bank ``b[7:6]``, bank address ``b[5:0]``;
* register index ``k = (e[39:32] * 12) >> 8``, which lies in 0 to 11;
* rank ``q = min(31, 1 + clz32(e[31:0]))``, where ``clz32`` counts the
  leading zeros of a 32-bit value (32 for zero), so ``q`` lies in 1 to 31;
* watch entry ``w = watch_hash(src)``, bank ``w[8]``, bank address ``w[7:0]``.

Sketch state
~~~~~~~~~~~~

Each engine has ``ROWS`` rows (planned 4, accepted 2 to 4; the design is
built with 4, see `Sizing`_). A row has 256 buckets. A bucket holds

* a register word: twelve 5-bit registers ``M[0..11]`` in bits [59:0]
  (``M[j]`` in bits ``5j+4:5j``) and an epoch tag in bits [63:60];
* a key word: the 64-bit candidate source;
* a written bit, in flops.

A bucket is *live* for a slot when it has been written since the last epoch
change before that slot and since the last reset. A bucket that is not live
reads as registers all 0, tag 0 and candidate 0. An epoch change happens
between two consecutive slots whose epochs differ. Note that the epoch tag
never decides liveness in this definition. It matters only inside the
pipeline, where it is how an in-flight word from an older epoch is
recognised.

Update
~~~~~~

A valid slot with descriptor ``(src, dst, tag)`` and epoch ``E`` does, in
each row ``r``, with ``(M, C)`` the registers and candidate of bucket ``b_r``
as read under the liveness rule:

1. ``changed_r = q > M[k]``;
2. ``M'[k] = max(M[k], q)``, the other registers unchanged;
3. ``C' = src`` if ``q > max(M[0..11])``, else ``C' = C``;
4. the bucket is written with registers ``M'``, tag ``E`` and candidate
   ``C'``, and becomes live;
5. ``est_r = estimate(M')``.

Because a bucket that is not live reads as all zeros and ``q >= 1``, the
first descriptor of an epoch in a bucket always becomes its candidate and
always counts as a change.

Verdict
~~~~~~~

* ``estimate = min over r of est_r``;
* the *min row* is the lowest-numbered row with ``est_r = estimate``;
* ``over = estimate > threshold``, with the verdict threshold as defined in
  the interface specification.

The verdict carries ``estimate``, ``over`` and the descriptor's ``tag``.

Reports
~~~~~~~

A report is sent when ``over`` is 1 and ``changed_r`` is 1 for at least one
row. It carries ``src``, the min row's updated registers ``M'`` (60 bits),
``estimate``, the slot's epoch ``E``, and ``candidate``, which is 1 when
``src`` equals the min row's updated candidate ``C'``. The candidate bit
decides which reports a nearly full report queue keeps (see the interface
specification). Reports are a best-effort side stream and never stall an
engine.

The plan's first rule sent a report only when the source was the min row's
candidate. That loses a heavy source for good whenever another source holds
the candidate in its min row, so the rule was widened as above.

Estimator
~~~~~~~~~

``estimate(M)`` is a HyperLogLog estimate for m = 12 registers, in integer
arithmetic:

1. ``S = sum over j of 2^(31 - M[j])``, a 35-bit integer;
   ``V`` = number of ``j`` with ``M[j] = 0``.
2. ``p`` = position of the leading one of ``S`` (``S >= 12``, so ``p`` lies
   in 3 to 34); ``f = (S << (34 - p))[33:26]``, the eight bits just below
   the leading one.
3. ``T[f] = floor(97 * 2^25 / (513 + 2f))`` for ``f`` = 0 to 255, a 23-bit
   table (``T[0] = 6344600``, ``T[128] = 4232483``, ``T[255] = 3181603``).
4. ``R = floor(T[f] * 2^(15 - p))``, a left shift for ``p <= 15`` and a
   right shift by ``p - 15`` otherwise.
5. If ``R <= 30`` and ``V >= 1``, the estimate is ``LC[V]``; otherwise it
   is ``min(R, 65535)``.

===== == == == == == == == == == == == ==
V     1  2  3  4  5  6  7  8  9  10 11 12
LC[V] 30 22 17 13 11 8  6  5  3  2  1  0
===== == == == == == == == == == == == ==

``LC[V] = round(12 ln(12 / V))`` is linear counting. ``T[f]`` is
``97 * 2^16 / (1 + (f + 0.5) / 256)``, so step 4 gives ``97 * 2^31 / S``,
which is ``alpha * m^2 / sum(2^-M[j])`` with ``alpha * 144 = 97``
(``alpha = 0.674``). Note that ``R > 65535`` whenever ``p <= 20``, so the
right shift that matters spans 6 to 19 bits.

Examples: registers all 0 give 0, one register at 1 and the rest at 0 give
1, twelve registers at 3 give 64, twelve at 10 give 8266, and twelve at 31
give 65535.

Watch table
~~~~~~~~~~~

The watch table has 512 direct-mapped entries indexed by the watch hash
``w``. An entry holds a key, twelve merged registers, an epoch tag, the
resident estimate, the level last alerted, a written bit and a 4-bit set of
contributing ports. An entry is live when its written bit is set and its tag
equals the current epoch. Every epoch change clears all written bits, so the
tag and the bit together are exact for any number of epoch writes.

A report from port ``p`` whose epoch is not the current epoch when it is
applied is dropped and counted as stale. Otherwise, with ``R`` the report
and the entry read under the liveness rule:

============================================  ==============================
Entry                                         Action
============================================  ==============================
not live                                      install
live, key equals ``R.src``                    merge
live, other key, ``R.estimate`` > resident    install (replace)
live, other key, otherwise                    discard; the entry is unchanged
============================================  ==============================

* install: key ``R.src``, registers ``R.regs``, level 0, ports ``{p}``;
* merge: registers ``max(M_entry[j], R.regs[j])`` for each ``j``, level
  unchanged, ports ``ports | {p}``.

After an install or a merge, ``E_m = estimate(merged registers)`` becomes the
resident estimate, the tag becomes the current epoch and the written bit is
set. An alert is raised when ``E_m >= alert_threshold`` and ``E_m > level``;
the level then becomes ``E_m``. The alert carries the key, ``E_m``, the ports
set after the update, and the epoch.

The ports set answers which ports contributed to the entry in this epoch. The
256x128 and 256x32 words are full, so the set sits in 2,048 flops beside the
written bits. Both are read in two steps: each group of 64 entries registers
its own entry's bits at edge c+2, and the group is chosen in cycle c+2. A
single 512-way select over flops spread along the east strip missed the
clock at the top's layout (run top-route-05). An epoch change in cycle c+1
clears the picked written bit as it clears the flops at edge c+2.

Pipeline
--------

Engine
~~~~~~

Latency is 16 cycles at every port. A descriptor sampled at edge 1 by the
engine's input register has its verdict sampled by the outside at edge 17.

====  =====  ==================  ============================================
Edge  Stage  Place               Work
====  =====  ==================  ============================================
1     IN     engine, west        capture descriptor and epoch
2     HA     engine, west        row hashes; element hash partial XORs
3     HB     engine, west        element hash, index one-hot, rank, bank
                                 one-hot
4     FO     each row            fan-out registers beside each row; drive
                                 the read address
5     RA     banks               read sampled by the selected bank; bank
                                 one-hot copied for the mux
6     RD     each row            bank mux, merge of in-flight words at
                                 distance 2 and 3, liveness
7     UP     each row            max update, candidate decision, distance-1
                                 loop; drives the write pins
8     WR/EA  banks, each row     write sampled; estimator terms
9-11  EB-ED  each row            sum, normalise, reciprocal, row estimate
12    GA     engine, east        row estimates gathered, pairwise minimum
13    GB     engine, east        minimum, threshold compare
14    GC     engine, east        report decision, register-set select
15    OUT    engine, east edge   verdict and report registers
16    TO     top, east edge      verdict output register, report queue
====  =====  ==================  ============================================

A read of descriptor n is sampled at edge 5 and its write at edge 8, so
descriptors n+1 to n+3 can read the same bucket before the write lands (a
read and a write of one address at one edge return the old data). They see
the in-flight words by forwarding, chosen by bucket alone: the youngest
in-flight word of the same bucket wins, carrying its tag. Distances 2 and 3
are merged in RD. Distance 1 is the one-cycle loop in UP: the updated word
register feeds back through a 2:1 select chosen by a same-bucket flag
computed in RD. Liveness is applied after the merge: a forwarded word is
live when its tag equals the slot's epoch, and a word from the bank when the
bucket's written bit is set and its tag equals the slot's epoch.

Forwarding by bucket alone, and not by bucket and epoch, matters at an epoch
change. A word written 16 epochs ago carries the current tag again, and only
its cleared written bit marks it dead. If a descriptor of the old epoch
writes the bucket at distance 2 and its forwarded word were refused because
its epoch differs, the new-epoch descriptor would read the bank's stale word
with the written bit just set, and use it. Taking the in-flight word, whose
tag is the old epoch, makes it read as empty, as it must.

The written bits of a row are cleared in the cycle in which the epoch at RD
differs from the epoch at UP, and set at UP; a clear wins over a set in the
same cycle. The descriptor at UP in that cycle belongs to the old epoch, so
the lost set never matters. This is exact as long as two epoch changes are
at least four slots apart, which holds because each epoch write takes a
whole control transfer (more than 20 core cycles).

The forwarding loop holds a 2:1 select, a one-hot 12:1 select of 5 bits, a
5-bit compare and the insert; the candidate decision is twelve parallel 5-bit
compares against the rank.

Top
~~~

The top's timing is given in the interface specification, because the order
of reports and alerts follows from it: report queues, arbitration by bank
phase, the watch pipeline with its in-flight check, and the alert queue.

Memories and wrappers
---------------------

==========================  ============  =============================  =====
Macro                       Count         Use                            IR mW
==========================  ============  =============================  =====
``fakeregfile_64x64``       32 an engine  sketch banks (two-port 64x64)  2.0
``fakeram_256x128``         2             watch key, registers, tag      4.5
``fakeram7_256x32``         2             watch estimate and level       1.5
==========================  ============  =============================  =====

Each row has four register banks and four key banks: bank ``b[7:6]``,
address ``b[5:0]``. Every macro, clock gate and synchronizer sits behind a
wrapper of the project's own: ``ssd_rf_64x64``, ``ssd_sp_256x128``,
``ssd_sp_256x32``, ``ssd_clock_gate`` and ``ssd_sync``. The kit's simulation
model of the 64x64 has the wrong ports, so the project has its own
(``rtl/models/fakeregfile_64x64.v``).

The kit set-up script (``flow/kit/setup_platform.sh``) makes a run-time copy
of the ASAP7 platform outside the repository with ``fakeregfile_128x64``
removed from every view and list. It removes nothing else and adds nothing,
and every flow step uses the copy.

Sizing
------

``ROWS`` is a localparam of ``ssd_engine`` (planned 4, accepted 2 to 4).
Throughput and latency are the same for every value. The first synthesis
set it to the value whose engine came nearest the 62,000 cells first
estimated; the count and the choice are recorded in ``runs/``. The first
synthesis gave about 30,000 cells an engine with every row built and
``ROWS`` at 4, and the planned size was corrected to 30,000 cells (ceiling
60,000) at the RTL freeze.

Floorplan
---------

The die is a rectangle about 1.3:1 wide. The four engines stack in one
column, ``u_engine0`` in the north to ``u_engine3`` in the south, all R0,
just east of a west port column about 5 um wide. Channels between engines
are routing only, at most 10 um. The east strip holds the verdict output
registers in each engine's band, the report queues at the engines' east
edges, the watch table and its four macros at mid-height, the alert queue
beside the alert pins and the control port under the north pins.

========================  =====================================================
Edge                      Pins
========================  =====================================================
west                      the four descriptor ports, input delay 320 ps
east                      verdicts (output 390 ps), alerts (357 ps both
                          ways), ``core_clk`` and ``core_rst_n`` at mid-height
north                     control port (5 ns on ``cfg_clk``), ``cfg_clk``,
                          ``cfg_rst_n``, ``scan_en``, ``scan_in``
south                     ``scan_out``
========================  =====================================================

The engine is a west-to-east strip: intake and hashing at the west end, then
the row slices, then gather, verdict and report at the east end.
Descriptors enter on the west edge, verdicts and reports leave on the east
edge, ``threshold``, ``epoch``, ``rst_n`` and ``core_clk`` enter on the east
edge, scan enters on the north and leaves on the south. In each slice the
eight banks stand in two tiers along the north and south edges, R0 or MY,
each bank's pin edge facing the slice's logic.

Engines use M1 to M6 and the top routes up to M7 over them. M8 and M9 carry
power only. West-east buses run on M6 over the banks and on M4 and M2
between them, because M5 is vertical.

The starting utilization is 62% in the engine and 64% in the top. The top's
utilization counts its own cells and macros over its own placeable area: the
east strip, the west port column and the pin margins.

Main sizes
~~~~~~~~~~

The first synthesis gave about half the cells that the plan had estimated
(29,000 to 34,000 an engine against 62,000, with ``ROWS`` already at its
largest value), so the outlines are smaller than the plan's 375 x 72 um
engine. They are derived in the run records engine-outline and top-outline:

=================================  ===========================================
Item                               Size and reason
=================================  ===========================================
engine core height 64.26 um        two tiers of 28 um banks and an 8.26 um band
                                   between them for the row's buses
engine core width 316.9 um         cells, scan flops and banks (12,625 um2) at
                                   62%, over that height
row slice 65.97 um                 four bank widths and two 16.2 um logic
                                   columns, each leaving rows of 14 um or more
                                   beside the 1 um halos so that they get taps
intake zone 30 um, gather 23 um    the rest of the width, west and east
engine die 319.0 x 66.4 um         1.08 um margin to the die edge
channels 5.44 um                   the M4 track step above the scan links'
                                   needs, under the 10 um limit
top die 370.1 x 288.6 um           four engines and three channels in height;
                                   a 5.3 um port column, the engines and a
                                   42.55 um east strip in width (1.28:1)
=================================  ===========================================

The east strip was first narrowed to 39 um to start at 64% on the floorplan
check's measure (the core less the engines and channels); placement then
failed by 700 ps, because the watch table's logic was pushed into the port
column (run top-place-05). At 42.55 um the top starts at 64.2% over its rows
and macros and 59.9% on the check's measure.

Clocks
------

``core_clk`` enters the east edge at mid-height and a trunk in the east
strip feeds each engine's clock pin and the top's registers and macros.
Inside an engine the clock runs from its pin to the middle of the strip and
from there out in matched legs, so the intake registers at the west end, the
output registers at the east end and every row slice have the same insertion
delay. A tree fed from one end would put about 150 ps between the two ends.
The engine's insertion delay is published with its views, and the top's
registers that exchange data with the engines are balanced to it.
``cfg_clk`` has a small tree in the control port.

Bank clocks ``rclk`` and ``wclk`` are gated by their read and write enables,
because the macro's Liberty charges 1.345 pJ on every clock edge whether or
not it is enabled (3.8 mW a pin at 1.4 GHz). The bank gates are tapped about
50 ps ahead of the row's registers, which takes most of the macros' 50 ps
hold requirement off their inputs, and the watch macros get the same
treatment. Every gate's test enable is ``scan_en``.

Scan
----

Scan is full mux-D scan, stitched by placement after global placement. Each
engine has 8 chains entering on the north edge and leaving on the south. At
the top, chain k runs from ``scan_in[k]`` through ``u_engine0`` to
``u_engine3`` and the top's own ``core_clk`` flops to ``scan_out[k]``, and
the ``cfg_clk`` flops form chain 8. No chain mixes clocks or ends on a
synchronizer's first stage.

Power
-----

The static drop budget of 3% per rail is shared as 1% inside an engine and
2% in the top. Both grids are sized for the power that sign-off counts: the
macros' Liberty energy at their gated activity plus the stated figure for
each macro.

Feed points
~~~~~~~~~~~

The drop analysis feeds each level where the real supply enters it. A grid
fed along all of its top straps shows almost no drop, so the points below
stand for the chip's bumps at the top and for the top's straps at the
engine. They are listed in each level's sign-off configuration.

The top is fed by the chip's bump array on its M9 straps. Each rail has a
column of bumps on every one of its own M9 straps, 21.6 um apart (17 columns
a rail), and the VSS columns stand 10.8 um west of the VDD columns. Each rail
has seven rows 41.0 um apart, and the rows of the two rails alternate 20.5 um
apart, which puts the nearest bumps of the two rails 23.2 um apart and gives
both rails 119 bumps. An array of 43.2 um rows fits seven rows of one rail and
only six of the other into the die's height of 288.6 um; such an array left
VSS with 54 bumps against 63 for VDD (top-route-05). With 63 bumps a rail
on every other strap, the engines' current, spread over their supply
crossings, still dropped 2.42% on VDD and 2.49% on VSS (top-route-08, by the
spread-drop check that the project kept until release 1.1); the power density, about 5 W/mm2 with four engines of 127 mW
each, needs a bump on every strap. This is a fine-pitch micro-bump array. A
conventional flip-chip pitch of 130 um or more would leave only two or three
bumps of each rail over a die of 370 x 289 um, and M9 in ASAP7 is too thin to
spread that current.

M9 is thin enough that the width of a bump's pad matters. We take a 12 um
pad and give each bump as five points along the centre line of its strap, at
-6, -3, 0, 3 and 6 um from the bump's centre. ``scripts/feed_points.py``
writes these points into the top's sign-off configuration and checks them.

===========  ==============================  ==============================  =====
Rail         x of the bump columns, um        y of the bump rows, um          Bumps
===========  ==============================  ==============================  =====
VDD          17.28 + 21.6 i, i = 0 to 16      11.0 + 41.0 j, j = 0 to 6       119
VSS          6.48 + 21.6 i, i = 0 to 16       31.5 + 41.0 j, j = 0 to 6       119
===========  ==============================  ==============================  =====

The engine is fed where the top's M7 straps land on its M6 supply pins. In
the top the engines sit at x = 6.912 um, so the M7 straps (10.8 um pitch)
cross an engine at the x positions below, and a via array joins them to
every M6 pin of the same net. The final top layout has exactly these 360 VDD
and 348 VSS arrays over each engine. The engine's analysis takes them as
ideal, and the top's own drop at the same places comes on top of it, which
is why the budget is shared between the levels.

The same points are the engine's supply pins in its LEF: each M6 strap's pin
is cut into pieces of 10.26 um centred on them, while the strap's metal stays
whole. The top's drop analysis joins a macro's supply pin to its grid at the
centre of each pin rectangle, so pins drawn over the whole strap would put
the engine's current into the top's mesh at the strap's middle. The M7 pitch
and offset and the engine column are shared settings of the two levels.

===========  ==============================  ==============================  ======
Rail         x in the engine, um              y of the M6 pins, um            Points
===========  ==============================  ==============================  ======
VDD          2.268 + 10.8 k, k = 0 to 29      1.977 + 5.4 m, m = 0 to 11      360
VSS          7.668 + 10.8 k, k = 0 to 28      1.593 + 5.4 m, m = 0 to 11      348
===========  ==============================  ==============================  ======

Spare cells
-----------

Revision B of the 1.4 GHz product carries spare cells at both levels, so
that a logic fix found after tape-out can be made on the routed databases by
changing metal and vias only. The spares are ordinary library cells, placed
and fixed in clusters before global placement. Their inputs sit on tie cells
of their own cluster and their outputs are left open. A fix reconnects the
pins it needs, breaks the ties of those pins and leaves the base layers as
they are.

Sizing basis
~~~~~~~~~~~~

Within 50 um of every standard cell of a level's own logic there must be
spares enough for one change of up to 8 flip-flops and 40 gates. Distances
are Manhattan, between cell centres, since that is what a new wire costs.
Two worked changes, one a level, set the mix of kinds, and each level has
one cluster type that holds exactly one change's worth. The rule that the
layout must then meet is that every logic cell sees at least one cluster's
count of every kind within 50 um.

Worked change 1, top: a control register
""""""""""""""""""""""""""""""""""""""""

A 4-bit register ``report_enable`` at the new address ``0x0003`` (read and
write, reset value ``0xF``). When bit p is 0, port p's reports are kept out
of its report queue. They are not counted as drops, because they never reach
the queue. The register sits beside the control registers under the north
pins, and one AND gate sits at the input of each report queue, which stand
at the engines' east edges.

The change uses nets that release 1.2's netlist already has: the address and
data from the control side's flops (``access_address``, ``access_data``),
the control registers' ``write`` and ``access`` terms, the inverted output of
the ``access_write`` flop (ASAP7's scan flop has only QN), the core reset of
the control registers, and their clock leaf, which has no clock gate.
Cluster c11 (about 332, 282 um) lies 15 um from the median of ``u_ctl_regs``
in revision B's top, and clusters c01, c03, c02 and c00 lie 22, 28, 37 and
14 um from the median of report queues 0 to 3 (run revb-01; release 1.2's
top gives 17, 21, 29, 37 and 14 um).

=====  ======================  ========  ===============================================
Site   Spare cells             Kind      Connection
=====  ======================  ========  ===============================================
c11    3 OR5x1                 complex   ``access_address[15:2]`` (14 bits; the 15th
                                         input stays on its TIELO)
c11    1 NOR3x1                complex   the three OR5 outputs, giving ``upper_zero``
c11    1 AND3x1                complex   ``upper_zero``, ``access_address[1]``,
                                         ``access_address[0]``, giving ``select``
c11    1 AND2x2                2-input   ``select`` and ``write``, giving
                                         ``write_enable``
c11    1 AND4x1                complex   ``select``, ``access`` and the QN of
                                         ``access_write``, giving ``read_enable`` (the
                                         fourth input moves to the cluster's TIEHI)
c11    1 INVx2                 inverter  ``write_enable`` to ``write_enable_n``
c11    4 DFFASRHQNx1           ff, set   D from the AO22 below, CLK on the control
                                         registers' clock leaf, SETN on their core reset
                                         (reset value 1), RESETN stays on TIEHI
c11    4 INVx2                 inverter  QN to ``report_enable[p]``
c11    4 AO22x1                complex   ``write_enable`` & ``access_data[p]`` or
                                         ``write_enable_n`` & ``report_enable[p]``
c11    4 AO21x1                complex   ``read_enable`` & ``report_enable[p]`` or the
                                         hold mux's output, into the D pin of
                                         ``core_rdata[p]``
c11    4 BUFx4f                buffer    drives ``report_enable[p]`` south in the east strip
c03    2 BUFx4f                buffer    repeaters of bits 2 and 3 (86 um south of c11, at
                                         about 344, 197 um)
c02    1 BUFx4f                buffer    second repeater of bit 3
c01    1 AND2x2                2-input   engine 0's ``rpt_valid`` & ``report_enable[0]``,
                                         on the engine's pin net ahead of any repair
                                         buffer, driving every load of the old net
c03    1 AND2x2                2-input   the same for port 1
c02    1 AND2x2                2-input   the same for port 2
c00    1 AND2x2                2-input   the same for port 3
=====  ======================  ========  ===============================================

That is 4 flip-flops and 31 gates. ``core_rdata`` has no clock gate: its
enable is a hold mux (an AO32 that feeds the register back while ``access``
is low). The read-back therefore goes in behind that mux and is qualified by
``access`` itself, so the register holds between accesses and never samples
the control side's address outside an access. A read of ``0x0003`` then
returns the register, and a write returns 0, as for the other registers that
are not counters. The set pins make the register's reset asynchronous, so the
fix adds recovery and removal checks on the core reset, whose release is
synchronous to ``core_clk``. The longest new wire is bit 3's, about 280 um
from c11 to report queue 3, in three buffered pieces. It is a core_clk path
from the new flop to the queue's entry logic, and it is timed with the fix.
Engine 3's ``rpt_valid`` already reaches loads up to 190 um north of its pin
through repair buffers, so its AND2 goes on the pin's own net.

Worked change 2, engine: over-threshold at equality
"""""""""""""""""""""""""""""""""""""""""""""""""""

The verdict's over-threshold flag is also set when the estimate equals the
threshold. ``gb_over`` is sampled at GB as ``min > threshold``, from the two
pair minima of GA. The change adds ``min == threshold`` in the same cycle,
from the D nets of ``gb_estimate`` (which already carry the minimum), and ORs
it into the D pin of ``gb_over``. Both terms then see the same value of
``threshold_east``, which reloads every cycle, and the GC stage is left as it
is. In revision B's engine ``gb_over`` and ``gb_estimate`` sit around
(297, 46) um and ``threshold_east`` around (310, 46) um (run revb-01).
Cluster c01 (about 291, 31 um) is 18 to 23 um from the first two and 34 um
from the threshold register, and c10 is 19 um from it.

=====  ======================  =======  ===============================================
Site   Spare cells             Kind     Connection
=====  ======================  =======  ===============================================
c01    16 XOR2x2               XOR      the D net of ``gb_estimate[i]`` and the QN of
                                        ``threshold_east[i]``, giving bit i's equality
c01    4 AND4x1                complex  four equality bits each
c01    1 AND4x1                complex  the four AND4 outputs, giving ``equal``
c01    1 OR2x2                 2-input  the old D net of ``gb_over`` or ``equal``, into
                                        the D pin of ``gb_over``
=====  ======================  =======  ===============================================

That is 22 gates and no flip-flop. The threshold register has only its
inverted output in the netlist, so an XOR of the true estimate bit and the
inverted threshold bit gives the equality bit, and the engine's cluster
holds XOR2 cells for this reason. ``gb_over`` is behind GB's stage clock
gate, so its D pin is the compare's output itself. The new path runs from GA's
registers through the minimum's select to ``gb_over``, and it is timed with
the fix.

The mapping above was made on a copy of revision B's routed engine, in
metal and vias only (run revb-change2-01, ``make grade-spare-change2-bad
GRADE=revb``), and it does not close: the minimum's bit arrives at 886.7 ps
of the 943.9 ps required at ``gb_over`` at SS, and the equality tree and the
OR add 200 ps, so setup misses by 143.9 ps. The equality of each pair
estimate, taken before the select and picked by it (44 gates at c01 and
c10), misses by 8.9 ps, because the OR then follows the release's own
compare, whose path into ``gb_over`` has 53.0 ps of slack, and its inputs
load the compare's bit nets. The change as made goes into the compare
itself:

=====  ======================  =======  ===============================================
Site   Spare cells             Kind     Connection, for each of the two pair estimates
=====  ======================  =======  ===============================================
c01    1 AO21x1                complex  ``~t[1] & e[1] | ~t[0]``, from the inputs of the
                                        chain's first stage
c01    1 OR2x2                 2-input  that or ``e[0]``, in place of the first stage's
                                        output at the next stage's pin
=====  ======================  =======  ===============================================

Each pair's compare is a chain of stages from the least significant bits up
to ``gb_over``'s D. Its first stage is an AO32,
``(e[0] & ~t[0]) | (~t[1] & e[1])``, which the next stage ANDs with bit 1's
``e[1] | ~t[1]``, so the chain gives ``e > t``; with bit 0's term made
``e[0] | ~t[0]`` it gives ``e >= t``, and ``gb_over`` then samples
``min >= threshold``. That is 4 gates of cluster c01 (``spare_c01_ao210``,
``spare_c01_or20``, ``spare_c01_ao211``, ``spare_c01_or21``) and no flip-flop;
the old first stages are left with their outputs open. It closes at
+10.42 ps setup (SS) and +10.17 ps hold (FF) by the flow's extraction, with
every instance in place and no router violation beyond the full route's,
and the changed netlist is proved equal to the RTL with the two compares
made ``>=`` (run revb-change2-01, ``make grade-spare-change2 GRADE=revb`` and
``make grade-spare-change2-equiv GRADE=revb``). The sign-off command was not
run on it. The 16 XOR2 of each engine cluster, which the first mapping set,
are not used by this one; they stay for a compare or a parity that a later
fix may need.

The mix
~~~~~~~

Each level's cluster holds the cells of its worked change at one site and is
filled up to 8 flip-flops and 40 gates with the kinds that a small fix most
often needs. Flip-flops come as four with set and reset (DFFASRHQNx1, the
only ASAP7 flop with either) and four without (DFFHQNx1). Every cell is RVT,
as most of the logic is. The buffers are BUFx4f, which drives a few hundred
microns of M4 or M5 within a cycle.

===========  ============  ======  ===  =====================================
Kind         Cell          Engine  Top  Set by
===========  ============  ======  ===  =====================================
ff, reset    DFFASRHQNx1   4       4    change 1 (reset value 1)
ff           DFFHQNx1      4       4    basis of 8 flip-flops
XOR, XNOR    XOR2x2        16           change 2 as first mapped (design review, S14)
XOR, XNOR    XNOR2x2               4    basis (a compare)
complex      AND4x1        5       2    change 2 as first mapped (tree), change 1 (read)
complex      OR5x1                 3    change 1 (decode)
complex      NOR3x1                1    change 1 (decode)
complex      AND3x1                1    change 1 (decode)
complex      AO22x1        2       4    change 1 (next state)
complex      AO21x1        2       4    change 1 (read-back), change 2 as made (first stages)
2-input      AND2x2        2       3    change 1 (gating, write)
2-input      OR2x2         2       2    change 2 (both mappings)
2-input      NAND2x1       2       3    basis
2-input      NOR2x1        2       3    basis
inverter     INVx2         5       6    change 1 (five inverters)
buffer       BUFx4f        2       4    change 1 (four long wires)
tie low      TIELOx1       7       8    every input but SETN and RESETN
tie high     TIEHIx1       1       1    SETN and RESETN
===========  ============  ======  ===  =====================================

A cluster has 48 spares at either level, 8 flip-flops and 40 gates. Each tie
cell drives at most 16 inputs, which gives 7 TIELO and 1 TIEHI a cluster in
the engine (105 and 8 inputs) and 8 and 1 in the top (113 and 8). The
engine's cluster covers 7.8 um2 and the top's 7.2 um2.

Every input is tied low except the flops' SETN and RESETN, which are tied
high so that the flops can never be set or reset by accident. The spare
flops' clock pins are tied low too, through the same TIELO cells. A clock
pin on the tree would load a leaf, take a place in the tree's balance and
burn clock power for a flop that does nothing, and the clock tree builder
would have to skip it. A fix connects CLK to the nearest leaf net of the
clock it needs (within 50 um there is always a register of the level's
logic) and times the leaf again. The spare flops are not scan flops, so
scan stitching (which takes SDFH cells only) never puts them on a chain. A
fix's registers stay off the chains, and the fix says so.

Placement
~~~~~~~~~

``flow/spares.tcl`` runs at the end of the floorplan, after the power grid.
It queries the rows, the macros with their halos, the hard placement
blockages and the cells already placed (taps), samples the free rows every
4 um on every fourth row, and then places clusters one at a time, each at the
sample that brings the most samples still uncovered within 42 um of a
cluster centre. The pattern therefore follows the level's own placeable
area. In the engine that is the strip from the intake zone through the
logic columns of the row slices to the gather zone. In the top it is the
east strip with the control registers, report queues, watch table and alert
queue, the west port column and the two pin margins, whose partial
blockages do not keep spares out. Channels between engines, macro halos and
hard blockages are kept free.

The cells of a cluster are packed one at a time into the free site nearest
its centre, by Manhattan distance between the cell's centre and the
cluster's, and never more than 5.4 um from it (3.6 um on release 1.2's
floorplans). The 42 um radius leaves 8 um of the 50 um basis to the sampling
step (2.6 um at most) and to the cluster's reach. The spare check measures
the real distances on the final layout.

============================  =========  ========
Figure                        Engine     Top
============================  =========  ========
clusters                      15         23
spare cells (ties included)   840        1,311
spare area                    116.6 um2  165.0 um2
logic cell area, release 1.2  5,663 um2  6,386 um2
share                         2.1%       2.6%
============================  =========  ========

The figures are those of release 1.2's floorplans. The spare area stays
within 3% of each level's standard-cell area. The top
needs more clusters than the engine for less logic, because its placeable
area is a long ring around the engines (the port column and the pin margins
hold port and scan buffers, which the basis covers too).

Every spare is fixed (FIXED in the DEF), and every spare but the flops is
``dont_touch``, as are the tie nets, so that no repair, clock tree step,
fill or routed-database ECO removes, moves, resizes or swaps one. The flops
are left free of ``dont_touch``, because a ``dont_touch`` flop is known to
stop the clock tree builder (ODB-0370), and whether that holds for a flop
whose clock pin is tied was not tried. No repair acts on them, since they
are on no timing path, and the spare check holds them to their places.
Instance names start with ``spare_`` (``spare_c07_xor3``,
``spare_c07_tielo0``), and their tie nets with ``spare_``.

The spare check (``scripts/spare_check.py``) holds each level's final DEF
to this plan: the count of each kind in every cluster, every spare fixed at
the place that the floorplan gave it, its inputs on tie cells of its
cluster, its outputs unloaded, none on a scan chain or clock net, the sizing
basis at every logic cell, and the 3% area bound.

RTL freeze
----------

The RTL is frozen at commit b851744 (the estimator's stage balance, the last
change that the layouts called for). Both levels are routed from it, the
testbench covers all its lines and branches, and its mutants are caught at
the bars at both levels. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Two changes were made since, both in the watch table. The entry select was
split into two steps (commit 21f4199, reason: the setup miss of run
top-route-05). The review of that change found that the picked written bit
missed an epoch change of the same edge (design review, case WS9), which
commit 893a0f1 fixed; the ``watch_sweep`` run covers it. Release 1.0 is built
from this RTL.
