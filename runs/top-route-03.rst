top-route-03: the routed top
============================

The flow of top-route-02 with engine 0's queue column clear of the control
port's region and a hold margin of 15 ps, from the floorplan to the final
files. The engines' views and GDS are the engine flow's hand-off files of its
final database, in the issue that gives an insertion delay of 306.1 ps at the
slow corner and 195.2 ps at the fast one. The first pass had read the issue
before it (304.7 ps), which the engine flow replaced during the run; the pass
made again on the new issue gave the same figures to the last digit.

==========================  ==============  ==============
Figure                      top-route-02    top-route-03
==========================  ==============  ==============
WNS after placement, ps     +30.66          +31.39
WNS / hold after tree, ps   +11.17 / +9.94  +9.84 / +15.00
hold buffers at the tree    1,736           3,446
WNS / hold on global        +9.70 / -7.06   +2.72 / +0.85
routes, ps
edges over adjusted         334 (345)       111 (113)
capacity (tracks)
router violations           0               0
wire length, um             367,264         354,533
final WNS / hold, ps        +8.70 / -3.52   +14.62 / +4.71
own cells, um2              6,520           6,580
utilization (check)         64.9%           65.3%
==========================  ==============  ==============

No gcell edge was short of real tracks at global routing. The final figures
are the flow's final report for setup, and a session on the final database
with the extracted parasitics read for each corner for hold.

Clock arrival on the final layout, extracted (ps: sinks, min, mean, max)::

  corner slow, late
    engine clock pins                    4    138.7    142.3    146.3
    watch macro clock pins               4    437.2    442.0    453.2
    core_clk registers               10238    461.5    484.3    512.4
    port registers, engine 0          1256    474.1    486.0    498.5
    port registers, engine 1          1256    479.7    493.3    507.7
    port registers, engine 2          1256    478.6    487.2    498.9
    port registers, engine 3          1256    461.5    474.6    485.4
    verdict output registers           136    467.0    485.1    504.9
    cfg_clk registers                   72     82.8     83.9     84.7
  corner fast, early
    engine clock pins                    4     68.6     71.5     74.7
    core_clk registers               10238    236.0    246.3    262.4
  corner fast, late
    engine clock pins                    4     77.9     81.3     84.9
    core_clk registers               10238    269.1    281.7    300.0

With the engines' published insertion delay (306.1 ps slow, 195.2 ps fast,
late) the engines' registers lie at 448.4 ps at the slow corner, 36 ps ahead
of the top's mean register arrival. After the tree builder they were within
2 ps in an earlier pass, and 21 ps apart in this one. The routes slow the
long register branches more than the short branch to the engines (on the
M5 estimate the tree does not see the real layers). The watch macros' clock
pins are 42 ps ahead of the registers at the slow corner and 23 ps at the
fast one.

The sign-off command's layout checks on the final DEF (placement, macros,
grid, routing, slack) all pass; each fails only because signoff/pending still
lists it::

  FAIL  placement    4 of 5 items passed   (nothing fails under the pending row)
  FAIL  grid         7 of 8 items passed   (nothing fails under the pending row)
  FAIL  routing      6 of 7 items passed   (nothing fails under the pending row)
  FAIL  macros       15 of 16 items passed (nothing fails under the pending row)
  FAIL  slack        36 of 37 items passed (nothing fails under the pending row)
  figures: cell_area_um2=6396.9 wire_length_um=3.5453e+05 setup_slack_ns=0.027807 hold_slack_ns=0.003061

Not done or not checked here: the sign-off clocks, electrical and power
checks, flat timing across the levels, and the drop on the grid (the flow's
own analysis reads 16.5 mV worst on VDD with the platform's default sources).
The top's ``scan_en`` net had no slew repair of its own, as the engine's
has now.
