top-cts-01: the top's clock tree
================================

The tree builder grows one ``core_clk`` tree from the pin at mid-height on
the east edge, estimated on M5 and built of BUFx12f, BUFx8 and BUFx4f cells
with a skew limit of 25 ps. It reads the engines' insertion delay from
their views (the clock tree path arcs of their Liberty), so it puts the four
engine clock pins on a short branch and delays the top's registers by that
much. No trunk of our own was needed for this: in a trial on the placed
database the engines' pins came 302 ps ahead of the top's registers, against
the engines' published 304.7 ps.

The watch macros' four gates are taken off the clock before the tree is
built and hung afterwards on buffers of their own, each fed from the tree's
buffer within 80 um whose arrival leaves the macro's clock pin about 50 ps
ahead of the mean register arrival. Three tries were needed:

* One buffer at the centre of the four gates drove 220 um of wire (the gates
  span y = 55 to 277 um) and the pins arrived 39 to 47 ps late.
* A buffer for each gate tapped a ``cfg_clk`` buffer for bank 0's state
  macro, which sits near the control port. Only buffers of ``core_clk``'s
  own tree now qualify.
* The placer had put bank 0's state gate 43 um from its macro's clock pin,
  so no tap within reach was early enough. Each gate now moves beside its
  macro's pin before it is tapped.

``cfg_clk`` gets a tree of 13 buffers in the control port. After the tree
the constraints are read again, and setup and hold are repaired at both
corners with a hold margin of 10 ps.

Clock arrival after the repair, on placement estimates (ps)::

  corner slow, late                 sinks    min     mean    max
    engine clock pins                    4    140.8    142.4    143.9
    watch macro clock pins               4    415.9    419.8    425.6
    core_clk registers               10238    453.8    467.9    484.6
    port registers, engine 0          1256    461.4    470.3    484.0
    port registers, engine 3          1256    461.5    468.3    477.6
    verdict output registers           136    455.2    464.1    469.0

The engines' registers then lie at 142.4 + 304.7 = 447.1 ps, 20.8 ps ahead of
the top's mean. The pass before, on the floorplan with abutted watch macros
(top-route-01), gave 135.5 + 304.7 = 440.2 ps against a mean of 441.8 ps,
so the balance moves by some 20 ps from one placement to the next.

==========================  ==========================
Figure                      top-cts-01
==========================  ==========================
WNS, ps                     +11.17
TNS, ps                     0
worst hold, ps              +9.94
hold buffers                1,736
clock buffers               655 (core_clk), 13 (cfg_clk)
mean register arrival, ps   466.7 (slow)
watch macros ahead, ps      47.6 to 51.0 (slow)
own cells, um2              6,350
==========================  ==========================
