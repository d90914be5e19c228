engine-place-01: first placement of the engine
==============================================

The first placement of engine-synth-02 in the derived outline, with the
banks placed by the floorplan script, scan flops swapped in after the
floorplan and the eight chains stitched after global placement. Timing is at
the slow corner with 5% derates, 10% on the banks, 21 ps of setup
uncertainty and ideal clocks.

The placer reported the cells far denser than the outline allows::

  [INFO GPL-0019] Utilization:                    85.558 %
  [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
  [INFO GPL-0023] Placement target density:       0.8600

and the worst path, in the gather stage, was mostly repair buffers strung
across a crowded strip::

  u_gather.ga_estimate_0[1] -> u_gather.gb_regs[12]    -139.66 ps

Cause: the macro placement step gives every macro the platform's default
halo of 10 um as a placement keep-out, even where the macros are already
placed and locked by our script. Around 16 um logic columns that halo shut
most of each column and left only about 6,200 um2 for 5,300 um2 of cells.

Fix: the macro halo of the placement step is set to our own halo of 1 um,
the same as the tap and power grid halos.

==================  ===============  ===============
Figure              engine-place-01  engine-place-02
==================  ===============  ===============
WNS, ps             -139.66          -64.48
TNS, ps             -4,557.14        -1,952.80
cell utilization    85.6%            46.7%
of free area
==================  ===============  ===============

Not checked: hold with a built clock tree, routing congestion beyond the
placer's estimate.
