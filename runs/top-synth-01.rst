top-synth-01: first synthesis of the top
========================================

The top is synthesized with each engine kept as an instance of the engine's
slow view (the engine flow's hand-off view of its final database for the
figures below) and the watch macros as their Liberty cells. Registers are kept as written, as in the engine.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
cells                           27,809, of them 10,310 registers
cell area                       4,792 um2 (the engines' 52,058 and the
                                watch macros' 3,440 um2 left out)
clock gates                     248, for 7,447 register bits
Vt mix                          LVT 11.5%, RVT 85.4%, SLVT 3.2%
clock, by the layout estimate   missed by 8 ps
==============================  ==========================================

The estimate's latest path runs from ``u_engine3/scan_out[6]`` to
``scan_out[6]``, the chain's end before the top's own flops are stitched
in. The cell count is within 4% of the plan's 27,000. With the scan flops,
taps and the watch macros at their LEF size, the top's own area at the
floorplan is 9,248 um2, from which top-outline derives the east strip.

The RTL and the engine's views changed several times while the placements
below were made, and the top was synthesized again each time; cell counts
moved between 27,487 and 27,974.
