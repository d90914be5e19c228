top-grt-01: global routing of the top
=====================================

Signals route on M2 to M7 and clocks from M4 up; M8 and M9 carry only the
grid. After the router's extra iterations 204 gcell edges stood over their
adjusted capacity by 214 tracks, none short of real tracks::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M3              632555        171846           27.17%             0 /  3 / 65
  M5              546191        154435           28.27%             0 /  1 / 32
  M6              343587         73443           21.38%             1 /  0 / 53
  M7             1709407        111785            6.54%             0 /  1 / 52
  [INFO GRT-9011] Tightest area (343.1, 163.0) (345.4, 165.3) um: 110% of what detailed routing can fill; 0.2% of the die is above 100%.

(figures of top-route-01's pass; the last pass had 345 tracks over on 334
edges and its tightest area at (331.7, 122.0), at the east edge of engine
2's report queue column). The congestion map puts the edges over capacity in
the logic column between the engines and the watch macros, next to the
macros' west pins and around the queue columns, on M3 and M6. No edge was
short of tracks, so they were left to the detailed router, which routed them
(top-route-02).

Repair on the global routes added 358 buffers on 53 long wires and 1,631
hold buffers. Timing, both corners, on the global routes' parasitics::

  worst slack max 9.70
  worst slack min -7.06
  tns max 0.00

The clock tree grew slower on the routes than on the M5 estimate, more on
the long register branches than on the short engine branch: the top's mean
register arrival went from 467.9 to 519.0 ps at the slow corner and the
engine pins from 142.4 to 160.9 ps, so the top's registers now lie 53 ps
behind the engines' (160.9 + 304.7 = 465.6 ps). The extracted figures of the
routed layout are smaller (top-route-02).
