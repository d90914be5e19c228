top-outline: top outline from the first synthesis
=================================================

The top's outline follows from the engine's outline (engine-outline) and the
top's first netlist (top-synth-01). The engines are fixed blocks of
319.032 x 66.42 um, so the height of the die is set by the engine column and
only the width of the east strip is free.

==========================================  ========
Height                                      um
==========================================  ========
core margin, south and north                2 x 1.08
south pin margin, 6 rows                    1.62
halos above and below the engine column     2 x 0.54
four engines                                265.68
three channels of 5.44 um                   16.31
north pin margin, 6.5 rows                  1.76
die                                         288.63
==========================================  ========

The channels are 5.4 um rounded up to the M4 track step, well under the
10 um limit. No top cell sits in them; they carry the eight scan links from
one engine to the next, ``scan_en`` and the grid. Because M8 and M9 carry
power only and the engines own M1 to M6, a top net can cross the engine
column from west to east only in a channel or a pin margin, and the
floorplan gives it none to cross.

==========================================  ========
Width                                       um
==========================================  ========
core margin, west and east                  2 x 1.08
port column (836 port buffers)              5.29
halos either side of the engines            2 x 0.54
engine                                      319.032
east strip                                  42.55
die                                         370.116
==========================================  ========

Engine corners sit on a grid of 0.432 um in x and 0.048 um in y, so that
every engine pin lands on a top track. Each descriptor pin is placed level
with its engine's pin and each of ``scan_in[0]`` to ``scan_in[7]`` right
above engine 0's. The port column's rows hold the descriptor buffers, about
5% of their area, and leave room for hold cells.

The watch macros stand in one column against a 2.7 um pin margin at the
east edge, pins facing west towards the logic, bank 0 north of mid-height
and bank 1 south of it, with a 10.8 um gap at mid-height through which the
alert, clock and reset pins reach the logic. This leaves a logic column of
22 um between the engines and the macros.

The strip width was set from the utilization. At the floorplan the top's
own cells (scan flops, taps and end cells included) take 5,737 um2 and the
watch macros 3,511 um2:

==========================================  =========  ==========
Placeable area counted as                   um2        utilization
==========================================  =========  ==========
rows of strip, column and margins, plus     14,417     64.1%
the watch macros
core less engines and channels (the         15,445     59.9%
project's floorplan check)
==========================================  =========  ==========

Strips of 40.2 and 44.9 um gave 70.6% and 61.1% on the first count; 42.55 um
gives 64%. On the second count, which also includes the halos, the same
outline starts at 59.9%, inside the check's window of 59 to 69% but below
64%. A strip narrow enough for 64% on that count (39.04 um) did not place
(top-place-05), so the outline stays at 42.55 um.

The die is 370.116 x 288.63 um (106,827 um2), 1.28:1 against the plan's
about 1.3:1. The plan's figures (426 x 328 um, engines of 375 x 72 um) are
replaced, because the engine came out at half the planned cell count.

The grid has rails on M1 and M2, straps on M5 and M6 at the engine's pitch
of 5.4 um where the top has rows (they stop at the engines' obstructions),
M7 straps of 0.544 um every 10.8 um over the whole die, landing on the
engines' M6 supply straps (708 via arrays on engine 0 alone), and M8 and M9
straps of 1.6 um every 21.6 um, with M9 as the supply pins. Vias from M6 to
M7 and from M8 to M9 use cut pitches of 0.078 and 0.114 um. Static IR drop
was not analysed.
