top-place-10: placement on the routed engine's views, both corners
===================================================================

The scan swap now ties the test enable of every clock gate to ``scan_en``
(248 gates at the top), which changed the floorplan's key, and the engine
flow published new hand-off views from its final database. The top was
rebuilt from synthesis on those views. Its settings now load both corners,
each with the engine's view of that corner, and the watch macros' one view at
each, so the clock tree and every repair after it see the fast corner too.

The descriptor paths into the engines were short once the tree was built
(engine 3, in a trial tree on the same database)::

  -62.1  desc3_src[10] -> u_engine3/desc_src[10]

The port buffer sat at y = 104.2 um, 76 um from its pin at y = 27.7 um, and
repair had added a second buffer for the long wire: 145 ps from the pin to
the engine. Global placement spreads the port column's buffers along it,
because its bins are wider than the 5.3 um column; 369 of the 836 buffers
lay more than 10 um from their pins. A hook at the start of the placement's
repair now moves every buffer between a descriptor pin and its engine back
beside the pin, and detailed placement makes room for them (838 moved).

==========================  ==============  ==============
Figure                      top-place-09    top-place-10
==========================  ==============  ==============
WNS, ps (flow's report)     +20.27          +30.66
TNS, ps                     0               0
buffers > 10 um from pin    369             0
own cells, um2              6,038           6,009
utilization (check)         61.8%           61.6%
==========================  ==============  ==============

The watch macros of a bank now stand 1.08 um apart (see top-route-01); the
figures above are from that floorplan. Hold was not read at this stage.
