Queanbeyan-SSD release 1.0
==========================

Release 1.0 is commit 3aa0773, the first hand-off of Queanbeyan-SSD, the four-port
superspreader detector, to chip integration. It holds both levels routed on
ASAP7 at 1.4 GHz: the engine (``ssd_engine``), hardened once and placed four
times, and the top (``ssd_top``) with the watch table and its four SRAMs.
The design is not signed off at the top; the one open item is listed below.

What the release holds
----------------------

``make handoff`` builds the set from a clean checkout: for each level the
routed database, GDS (the top's with the engines' merged in), LEF, Liberty at
the slow, typical and fast corners, the final netlist, SPEF for each corner
and the ``func`` and ``shift`` constraints resolved for other tools, then the
kit set-up script, the runs table, the sign-off figures and a manifest with
each file's checksum and the commit. The integration notes give the outline,
pins, budgets, clocks, reset, scan and power that the chip team needs.

Changes since the first layout
------------------------------

* The watch table picks an entry's written bit and port set in two steps, a
  group of 64 entries a register, which took its setup from -27.7 ps to
  +51 ps. The review of that change found a fault of both versions (case
  WS9 of the design review: an epoch written away and back at the edge of
  the pick); it is fixed and covered by the ``watch_sweep`` run.
* The engine holds its verdict and report outputs 40 ps past its clock, so
  the top needs no hold cells on the report queues' inputs.
* A timing ECO stage after routing, at both levels, repairs slew, setup and
  hold on the extracted wires at each corner and in both modes.
* ``scan_en`` is timed in ``shift`` at both levels; the top buffers it at its
  pin.
* The top's clock tree is balanced to the engines' published insertion
  delay; flat timing of the die checks the balance against 30 ps.
* The bump array has a column on every M9 strap of each rail, 119 bumps a
  rail.

How it was checked
------------------

``make signoff`` ran from a clean checkout of the release commit (run
release-1.0): the sign-off command ran whole at both levels, recorded in the
runs table's sign-off figures, with SIGNOFF PASS for the engine and SIGNOFF
OPEN for the top. Under the release bars (``signoff run --release``) the
engine passes and the top fails on its open item. The project's own checks ran on the same layouts: flat
timing of the die in both modes at SS and FF, scan shift through every chain
of each level and of the die, the four-state reset simulation, the
floorplan and scan targets, the Vt mix, the feed points, the top's drop with
the engines' current spread over their supply crossings, and the
withdrawn-shape check on the build and on the hand-off set. Each of them has
a bad-input run that must fail. The README's table gives each figure with its
run and commit.

Open items
----------

* The sign-off command's drop check at the top counts each engine's power
  at one node at the engine's centre and reads 25% there; the engine is fed
  over 360 VDD and 348 VSS crossings of the top's straps. The item stays open
  as a tool limitation, and the project's own check of the top's drop with
  the current spread over those crossings stands in for it (VDD 1.54%, VSS
  1.55% against 2%).
* The SRAMs have typical-only timing views, so every figure that rests on
  them is an estimate.
