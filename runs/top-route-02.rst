top-route-02: first clean route, and the sign-off layout checks
================================================================

The same flow as top-route-01 with the watch macros of a bank 1.08 um apart.
The detailed router ended with no violation, in 14 s. The final database,
DEF, netlist and GDS were written (the GDS merged with the engines' own, and
free of ``fakeregfile_128x64``), and the sign-off command's layout checks
ran on the final DEF::

  OPEN  placement    3 of 4 items passed
        fail legal: check_placement: region placement (195): _29636_, _29637_ and 193 more
  FAIL  grid         7 of 8 items passed   (nothing fails under the pending row)
  FAIL  routing      6 of 7 items passed   (nothing fails under the pending row)
  FAIL  macros       15 of 16 items passed (nothing fails under the pending row)
  OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.003785 ns, u_watch_table.ports[2023]$_DFFE_PP_/QN to
        u_watch_table.carry_entry[31]$_DFFE_PP_/SI; 2 of 22180 endpoints miss

The 195 cells belong to the control port's region and lie in its top
5.8 um, where engine 0's queue column overlapped it: the column ran to the
engine's top edge at y = 285.25 um and the control port's region starts at
y = 279.45 um. The placer had kept every cell inside its own box, but the
check counts a cell of one region inside another's box as misplaced.

The two hold misses are scan paths inside the watch table, left 3.8 ps short
after the global routes took 14 ps of the 10 ps hold margin (the flow's
report at global routing read -7.06 ps).

Fix: engine 0's queue column stops below the control port's region, and the
hold margin went from 10 to 15 ps (top-route-03). Setup at sign-off was
+19.2 ps.
