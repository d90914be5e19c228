top-1500-route-01: the grade's top routed, and a third repair pass
===================================================================

This run was made at 667 ps. The grade has since moved to 666 ps, the period
at which its testbench cases can be made (constraints document, section
Speed grades); its figures here are history.

With the entry-path region of top-1500-place-01 the grade's top went
through detailed routing with no router violation, and the repair on the
routed wires closed it in the flow's own reading::

  func
  routed   slow  setup    -6.54 ps  hold    23.35 ps      0 endpoints below the hold margin
  round3   slow  setup     9.93 ps  hold    23.94 ps      0 endpoints below the hold margin
  shift
  routed   fast  setup   307.10 ps  hold    -6.10 ps      4 endpoints below the hold margin
  routed   85 pins over their slew limit
  round1   fast  setup   307.09 ps  hold    10.63 ps      0 endpoints below the hold margin

The sign-off command's timing checks on that layout found one endpoint
short at the slow corner::

  fail setup/func/SS: -0.035389 ns (at least 0), u_watch_table.s2_entry[8]$_DFFE_PP_/QN
    to u_watch_table.s3_apply$_DFFE_PP_/D; 1 of 22256 endpoints miss

The path is the entry select's stage 2 to 3, which the functional pass had
closed. The shift pass, which times ``scan_en`` into every scan enable and
repairs the slew that this brings, came after it and never timed the
functional constraints again. Reading the routed database with the
functional constraints, as the first pass does, gave -38.3 ps, within 3 ps
of sign-off: the shift pass's repair had left a BUFx2 driving 23 loads on
``s2_entry[8]``'s fan-out (154 ps of delay where the functional pass had
left a stronger tree).

The routed-database repair can now take a third pass that times the
functional constraints again after the shift pass (``ECO_CLOSING_FUNC``,
set by the grade; the release's layouts are made without it). On the same
routed database it resized three cells and added none::

  func again
  routed   slow  setup   -38.30 ps  hold    23.84 ps      0 endpoints below the hold margin
  round3   slow  setup    10.04 ps  hold    23.85 ps      0 endpoints below the hold margin
  router violations after the ECO: 0, after the full route: 0

The grade's engine ran the same third pass and had nothing to repair: its
DEF came out byte for byte as before. On this layout the sign-off command
gave +8.6 ps of setup at SS and +12.3 ps of hold at FF (run release-1.3).

=======================================  ============  ============
Figure                                   two passes    three passes
=======================================  ============  ============
setup, ps (SS, flow after the ECO)       -38.3         +10.0
hold, ps (FF, flow after the ECO)        +11.7         +11.7
router violations                        0             0
cells, top's own (each pass's netlist)   37,756        37,756
SLVT share                               14.5%         14.5%
=======================================  ============  ============

Each column's cells are counted by ``flow/cell_mix.sh`` on its own netlist.
The two-pass netlist is not kept by the flow, so it was made again by running
the shift pass alone on run release-1.3's database after the first pass and
writing its netlist. Against the three-pass netlist it differs in three
cells, each resized (``load_slew17346`` BUFx2 RVT to LVT, ``rebuffer2658``
BUFx2 LVT to SLVT, ``rebuffer2905`` BUFx6f SLVT to BUFx5 RVT), and in fill
cells. The count and the SLVT share are the same.

Not checked here: the third pass does not time the shift mode again, so a
hold miss that it might cause in shift is left to the sign-off command's
``slack`` check, which times both modes.
