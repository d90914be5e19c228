top-place-07: the watch table's entry select on the routed engine
==================================================================

Once the engine was routed, its views were written again from the routed
database and the top synthesized and placed again with the scripts of
top-place-06. Setup failed on the watch table's entry select::

  -152.3     4  u_watch_table.s1_entry -> u_watch_table.s2_ports
  -131.3     1  u_watch_table.s1_entry -> u_watch_table.s2_written
   -92.6     5  g_report[1].u_report_queue.u_queue.head -> clockgate

The select decodes the 9-bit entry and gathers one of 512 written bits and
one of 512 four-bit port sets through a tree of AND5 and OA332 cells of
size 1, 14 cells deep, and its upper levels drove 10 to 12 fF of wire each.
Its 2,560 registers have no region; in top-place-06 the watch table's cells
spread over 241 um of the strip's height (10th to 90th percentile), beside
queue columns 13 um wide. The same select had 30 and 36 ps of slack in
top-place-04 and top-place-06, so it sits close to the edge and moves with
each new netlist. A run at the router's high effort gave the same figures.

Fix: the queue columns are packed at 85% instead of 70% (10.6 to 10.9 um
wide), and the alert queue's region starts east of them instead of
spanning the strip, so the watch table keeps a wider column beside its
macros. With that, the same views gave +27.92 ps. The engine flow then
published its hand-off views from its final database, with extracted
parasitics, and the top now reads those (top-place-08).

==========================  ==============  ==============
Figure                      top-place-07    top-place-08
==========================  ==============  ==============
WNS, ps                     -152.34         +22.22
TNS, ps                     -1,167.82       0
worst hold, ps              +25.63          +17.02 (ideal clocks)
entry select slack, ps      -152.34         +51.0
queue column width, um      12.8 to 13.3    10.8 to 10.9
watch table, 10 to 90%, um  n/a             26 to 257
own cells, um2              n/a             6,031
utilization (check)         n/a             59.9% start, 61.8% placed
==========================  ==============  ==============

top-place-08 read the engine's hand-off views of its final database. The
worst setup paths are in the watch table's estimator and its macro reads, all
without long wires::

    22.2  u_watch_table.u_estimator.ea_counts -> u_watch_table.u_estimator.eb_sum
    36.8  u_watch_table.g_bank.u_word.u_ram/rd_out -> u_watch_table.s3_regs
    37.0  u_watch_table.u_estimator.ec_fraction -> u_watch_table.u_estimator.estimate
    51.0  u_watch_table.s1_entry -> u_watch_table.s2_written

The first is the estimator's sum of four bit planes (a carry-save tree of
FAx1 cells), the stage that the engine's own rows rebalanced for the same
reason (engine-place-02). Paths across the engine boundary: descriptors
into the engines 107 ps, reports out of them 61 ps, verdict and alert
outputs 89 ps each, scan links between engines 175 ps. The project's
floorplan check passes on the placed DEF (engine column, channels,
utilization 61.8%, keep-outs, pin sides, layers and nine scan chains of
1,280, 1,280, 1,280, 1,280, 1,280, 1,280, 1,280, 1,278 and 72 top flops).

With ideal clocks the timer counts each engine's clock pin as early as the
engine's own insertion delay (the views give 289 ps at the slow corner; the
timer takes 195 to 285 ps on these paths). The top's tree must deliver
that: engine clock pins about 200 to 300 ps ahead of the top's registers
that exchange data with them.

The engine flow published new views while this record was written, and the
same scripts on them gave top-place-09: WNS +20.27 ps, TNS 0, hold +18.90 ps,
entry select +49.6 ps, descriptors into the engines +45.4 ps (down from
107 ps, on the engine's side of the boundary), own cells 6,038 um2 and a
utilization of 61.8%; the floorplan check passes. Its figures come from a
fresh timing session on the saved database, which read 8 ps less than the
flow's own report after repair (+28.10 ps).

The entry select has about 50 ps, and top-place-07 shows it can lose that
on a new netlist. A region that keeps the written bits and port sets
together at mid-height, or a select registered in two steps, would take it
off the edge.

Not done or not checked: the clock tree, hold at the fast corner, global
routing and congestion (the strip's rows are about 72% full), the power
grid's static drop, and an early sign-off run on this DEF. Only one seed of
global placement was tried.
