engine-route-01: first routed engine, final files and views
===========================================================

Global and detailed routing of engine-cts-02 on M2 to M6, then the final
database, DEF, netlist, GDS and the hand-off views. Both corners stay loaded
through the flow, with a hold margin of 10 ps.

The first routed pass was made twice more from the floorplan. The scan swap
began to tie the test enables of the 211 clock gates that synthesis infers
to ``scan_en``, and sign-off then found the scan enable net over the slew
limit::

  fail slew/func/SS: 170 pins over; worst clockgate$_40/SE 0.4153 ns (at most 0.32)

``scan_en`` is held at 0 by case analysis in the functional constraints, so
the timer gives its net no slew and the flow's repair left all of its 7,800
loads on the port buffer (the pass before the gates were tied already read
313.7 ps against 320). A hook after the placement's repair now lifts the
case, repairs with a 15% slew margin and sets the case again. That put five
buffers into the tree and brought the worst slew on the final layout to
293.5 ps. The figures below are from this last pass.

Global routing
--------------

The first routes overflowed on 7,243 gcell edges, and the router's extra
iterations took that down to 7 tracks on 7 edges. The final report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              306439         58189           18.99%             0 /  0 /  0
  M3              461248        128646           27.89%             0 /  0 /  0
  M4              358023        131883           36.84%             1 /  0 /  2
  M5              520280         84327           16.21%             0 /  0 /  0
  M6              333229        130734           39.23%             1 /  0 /  5
  [INFO GRT-9011] Tightest area (250.8, 31.9) (253.1, 34.2) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

After the repairs at this stage two edges were still one track over. The
congestion map (the report's list of edges) puts both in the band between
the bank tiers, where the rows' buses and the west-east nets run on M4 and
M6: one in slice 2 at (174, 33) and one in slice 3 at (253, 38), next to the
tightest area above. No edge was short of tracks, so they were left to the
detailed router. The earlier passes showed the same picture, with four to
five edges over in the same band.

Timing on the global routes, both corners::

  worst slack max 22.71
  worst slack min 10.02
  tns max 0.00

Setup repair at this stage resized 8,368 cells, added 83 buffers and
removed 49. Hold repair added 1,224 buffers and removed 416.

Detailed routing and final files
--------------------------------

The detailed router cleared its violations in six passes (2,849, 660, 263,
98, 55, 0), in under 15 s. Its last check then lists 24 metal spacing
markers on M1 to M3, three at each of the eight places where a key bank
(MY) stands 10 nm from a register bank (R0) of the same tier. The two banks'
obstructions cover their whole area on those layers, and the placement step
of 8.37 um leaves that gap after an 8.36 um bank. Sign-off's routing check
counts no violation there, and the banks have no layout in the GDS. A key
column one site narrower and one site further east would close the gap.

The final database has filler cells in every row and no metal fill. The GDS
was merged by KLayout from the final DEF without the banks' layout
(``fakeregfile_64x64`` has none), and the withdrawn-shape check passed on
it::

  check_withdrawn: PASS, 1 files free of fakeregfile_128x64

The sign-off command's layout checks (placement, macros, grid, routing,
slack) and timing checks (slack, electrical, clocks) passed every item on
the final DEF. Each check fails only on its pending row, which has nothing
left to cover.

===============================  ==================================
Figure (sign-off, extracted)     value
===============================  ==================================
setup slack, SS / TT / FF        +38.4 / +137.2 / +179.8 ps
hold slack, SS / TT / FF         +25.6 / +15.1 / +9.1 ps
worst setup path (SS)            ``row[2].u_row.up_word`` to
                                 ``u_estimator.ea_counts``
mean clock arrival, SS/TT/FF     302.3 / 231.5 / 191.7 ps
clock skew                       23.7 ps
port register skew               6.2 ps (limit 35.7)
clock pin slew, TT               32.0 ps (limit 60)
worst data slew, SS              294.7 ps (limit 320), a scan
                                 enable pin
router violations, opens,        0
shorts
signal wire length               306,820 um
===============================  ==================================

The bank clock pins lead the mean register arrival by 50 to 81 ps at the
slow corner and by 33 to 53 ps at the fast corner, on extracted wires.

==================  ==============  ==============  ===============
Figure              engine-cts-02   engine-grt-01   engine-route-01
==================  ==============  ==============  ===============
WNS, ps             +13.44          +22.71          +32.47
worst hold, ps      +10.01          +10.02          +9.26
design area, um2    13,041          13,286          13,286
utilization         64%             65%             65%
overflow / DRC      n/a             7 / n/a         0 / 0
==================  ==============  ==============  ===============

The flow's own final figures (+32.47 and +9.26 ps) read one parasitics
file for both corners. Sign-off's are per corner, and the table of runs
carries sign-off's. The final netlist has 37,420 standard cells, 8.1% of
them SLVT, and 2,845 hold buffers.

Views
-----

The LEF and one Liberty view a corner were written in separate sessions
from the final database, its extracted parasitics and a copy of the final
constraints without the ``set_driving_cell`` lines. Clock to
``vrd_valid`` at the smallest load is 431 ps in the slow view and 246 ps in
the fast one, so the fast view does not carry slow figures. The published
insertion delay (``core_clk`` pin to the register clock pins, late
arrival, no driver) is:

=======  =========  ========  ========
Corner   mean, ps   min, ps   max, ps
=======  =========  ========  ========
slow     306.1      295.8     316.6
typical  235.0      224.8     242.0
fast     195.2      185.1     202.1
=======  =========  ========  ========

Not checked here: metal fill (none was inserted), antennas, the power grid's
drop, DRC and LVS of the GDS, and equivalence of the final netlist.
