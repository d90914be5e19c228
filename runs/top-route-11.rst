top-route-11: engine supply pins at the mesh crossings, register gates at their registers
==========================================================================================

In release-1.0 the sign-off command read 19.4% of static drop on the top's
VDD and 13.3% on VSS, against 2%, and the item stood open as a limitation of
the command. The command's own files show otherwise. The engine's abstract
gave each supply pin as 12 M6 rectangles over the whole width of the core::

  PIN VDD
    ...
      LAYER M6 ;
        RECT  1.08 61.233 317.952 61.521 ;
        RECT  1.08 55.833 317.952 56.121 ;

The solver joins a macro's supply pin to the grid at the centre of each pin
rectangle, so all 24 points of an engine lay on one column (x = 166.428 um
in the die), and the voltage file lists the engine there::

  u_engine2,VDD,M1,166.4280,106.7970,0.564509

Summing the M6-to-M7 via currents over each engine in ``VDD.current.csv``
showed the whole engine current crossing into M7 beside that column, where
the metal really draws it along the whole strap.

Cause and fix
-------------

The fault was in our abstract, not in the command. The engine's grid script
now cuts each strap's pin into pieces, one centred on each crossing of the
top's M7 strap of the same net, 10.26 um long at a 10.8 um pitch (shorter and
still centred at the strap ends): 360 VDD and 348 VSS pieces, the same
count as the top's M6-to-M7 vias over an engine. The M7 pitch, offset and the
engine column are shared settings of both levels, and a check after the
top's grid fails the floorplan unless every piece lies centred under an M7
strap of its net with vias inside it. On the release-1.0 top it fails as it
should::

  [INFO FLW-9214] engine supply check: VDD 48 pin pieces in the engines, 48 off an M7 strap, 0 without a via, 1440 M6-to-M7 vias on them
  [ERROR FLW-9215] engine supply check: VDD pin pieces do not sit on the M7 mesh's crossings

and on the new one it passes::

  [INFO FLW-9214] engine supply check: VDD 1440 pin pieces in the engines, 0 off an M7 strap, 0 without a via, 1440 M6-to-M7 vias on them
  [INFO FLW-9214] engine supply check: VSS 1392 pin pieces in the engines, 0 off an M7 strap, 0 without a via, 1392 M6-to-M7 vias on them

The engine was laid out again (engine-route-06). Only the pin boxes moved:
its placed cells, nets and insertion delay are those of engine-route-05, and
its whole sign-off run passed with the same figures (setup +26.0 ps, hold
+8.9 ps, drop 0.56% VDD and 0.50% VSS, fed at its 360 and 348 crossings as
before).

After the fix the voltage file still lists each engine as one node, now
1.57% down at the worst engine, and the currents cross into M7 over the whole
width::

  u_engine2,VDD,M1,165.7800,106.7970,0.688986

A first partial run with the drop check alone read 0.83% and 1.16%, but its
power file gave each engine 0 W, because the top takes an engine's power
from the engine's own whole run and that run was for the old GDS. The
figures below come from a run made after the engine's whole run, with each
engine at its 127 mW.

=====================  ==================  ==================
Drop                   release-1.0         top-route-11
=====================  ==================  ==================
VDD, worst             19.36%              1.57%
VSS, worst             13.25%              1.10%
VDD at u_engine0       15.72%              0.84%
VDD at u_engine1       15.67%              0.81%
VDD at u_engine2       19.36%              1.57%
VDD at u_engine3       16.62%              0.89%
VSS at u_engine0       13.25%              0.95%
VSS at u_engine1       12.19%              0.71%
VSS at u_engine2       11.72%              0.65%
VSS at u_engine3       12.95%              0.86%
VDD, top's own cells   9.06%               1.51%
VSS, top's own cells   8.80%               1.10%
=====================  ==================  ==================

========================================  ==============  ==============
M6-to-M7 current over u_engine2, VDD      release-1.0     top-route-11
========================================  ==============  ==============
all crossings                             182 mA          181 mA
x = 150 to 190 um                         134 mA          16 mA
west of x = 70 um                         0.5 mA          35.6 mA
east of x = 260 um                        0.9 mA          39.4 mA
========================================  ==============  ==============

The project's own spread check, which had stood in for the command, read
VDD 1.54% and VSS 1.55% on top-route-10. It is removed, since the command now
measures what it estimated.

Clock skew
----------

The same rebuild moved the top's register clock gates. The sign-off skew
over the top's own registers was 67 ps in release-1.0 against the engine's
32 ps. Reading every register's arrival at SS showed the latest 32 carry
registers of the watch table behind one gate whose registers span 135 um in
y, with 65 ps in its last leaf net, and the alert queue's gates next. The
earliest were ungated watch-table flops in the north. Synthesis leaves its
250 register gates (ICGx1) beside their enable logic, up to 85 um from the
registers they gate. Before the tree each gate now moves to the middle of
its registers and is sized to ICGx4.

=====================  ==================  ==================
Sign-off, ``clocks``   release-1.0         top-route-11
=====================  ==================  ==================
skew                   66.9 ps             47.4 ps
port skew, SS          29.6 ps             17.0 ps (limit 35.7)
mean latency, SS       453 ps              413 ps
setup, SS              +18.5 ps            +21.6 ps
hold, FF               +11.1 ps            +11.3 ps
=====================  ==================  ==================

The remaining spread is mostly the tree's own: its north and south halves
differ by about 12 ps, and gated registers come about 7 ps after ungated
ones. The engines' clock pins and the watch macros' are early on purpose
and are not counted in the figure.

The flow's figures after the ECO: setup +10.9 ps at SS and hold +10.9 ps at
FF in ``func``, hold +10.9 ps in ``shift``, no router violation; the engines
come -2.2 to +10.2 ps from the top's registers at SS and +13.9 to +18.2 ps
at FF by the ECO's measure. The partial sign-off run here covered power,
drop, slack, clocks, levels, electrical, grid and macros; the whole runs on
this layout are those of the release run (release-1.1).
