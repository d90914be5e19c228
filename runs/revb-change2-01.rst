revb-change2-01: worked change 2 made in metal only on revision B's routed engine
===================================================================================

A trial of the spare plan (design plan, section Spare cells, worked change
2): the verdict's over-threshold flag is also set when the estimate equals
the threshold, so that ``gb_over`` samples ``min >= threshold`` where the
release samples ``min > threshold``. The change is made on a copy of
revision B's final engine database, by rewiring spare cells and routing the
touched nets again; the product is not changed. Run on the working build of
commit 26415ce, whose revision B engine DEF is byte for byte run
release-1.4-02's, with ``make grade-spare-change2 GRADE=revb`` (and
``CHANGE2_MAPPING=select``), ``make grade-spare-change2-bad GRADE=revb`` and
``make grade-spare-change2-equiv GRADE=revb``, the layout steps at 4 threads.
Reports: ``build/revb/change2/<mapping>/change2.rpt``.

Timing in this record is the flow's: the script extracts the routed wires
in the same session before and after the change and times both corners with
the flow's libraries, derating and constraints. It is not the sign-off
command's timing, which gives the unchanged engine +22.5 ps at SS where the
flow's extraction gives +12.89 ps.

Three mappings
--------------

================  =======  ===========  ==============  ===========  =============  ==========
Mapping           Spares   Nets routed  Router          Setup at SS  Hold at FF     Verdict
                  taken    again        violations
================  =======  ===========  ==============  ===========  =============  ==========
before            --       --           24              +12.89 ps    +10.18 ps      --
plan              22 + 3   57           24              -143.92 ps   +10.16 ps      refused
select            44 + 6   98           24              -8.89 ps     +9.96 ps       refused
stage             4        12           24              +10.42 ps    +10.17 ps      PASS
================  =======  ===========  ==============  ===========  =============  ==========

"+ 3" and "+ 6" are the tie cells left with no load, whose nets are
removed. In every mapping all 87,822 instances kept their master, place,
orientation and status, and the router left the 24 violations of the full
route (8 metal spacing each on M1, M2 and M3), no more.

plan
  The plan's first mapping: 16 XOR2 of the D nets of ``gb_estimate`` (the
  minimum, after its select) and the threshold's inverted outputs, four
  AND4 and one AND4 of those, and an OR2 of the old D of ``gb_over`` with
  the equality, all at cluster c01. The minimum's bit arrives at 886.7 ps
  of a required 943.9 ps, and the equality tree and the OR take 200 ps
  more: setup -143.9 ps from ``u_gather.ga_estimate_0[2]`` through
  ``spare_c01_xor2``, ``spare_c01_and40``, ``spare_c01_and44`` and
  ``spare_c01_or20``. The script stops on it; this is the bad input that
  ``grade-spare-change2-bad`` requires it to refuse.

select
  The equality of each pair estimate with the threshold, from the true bits
  where the minimum's select cells receive them (16 XOR2 and 5 AND4 at c01
  for pair 0, the same at c10 for pair 1), picked by the minimum's select
  in an AO22 and ORed into ``gb_over``'s D: 44 gates over two clusters.
  The equality itself arrives early enough, but the OR2 now sits after the
  release's own compare, whose path into ``gb_over`` had +53.0 ps, and the
  XOR2 inputs load that compare's bit nets: setup -8.9 ps from
  ``u_gather.ga_estimate_0[0]`` through the compare's ``_41556_`` and
  ``spare_c01_or20`` (40.0 ps). Refused.

stage
  The change as made. Each pair's compare is a chain of stages from the
  least significant bits up to ``gb_over``'s D, and its first stage is an
  AO32, ``(e[0] & ~t[0]) | (~t[1] & e[1])``; the next stage ANDs it with
  bit 1's ``e[1] | ~t[1]``. With bit 0's term made ``e[0] | ~t[0]`` the
  chain gives ``e >= t`` for each pair. The new first stage is
  ``OR2(AO21(~t[1], e[1], ~t[0]), e[0])`` at cluster c01 (``spare_c01_ao210``
  and ``spare_c01_or20`` for pair 0, ``spare_c01_ao211`` and
  ``spare_c01_or21`` for pair 1); the next stage's pin moves onto it
  (``_41527_/C1`` from ``_17776_``, ``_41549_/C2`` from ``_17798_``), and
  the old AO32s ``_41526_`` and ``_41548_`` are left with their outputs
  open. Setup +10.42 ps at SS, the design's worst, on the path into
  ``gb_over`` from ``u_gather.ga_estimate_0[1]`` (+53.0 ps before), where
  the inverter that carries bit 1 now drives the AO21 at c01 about 24 um
  away (124.7 ps); hold +10.17 ps at FF, and +40.2 ps into ``gb_over``.

::

  pair 0: first stage _41526_ (AO32x1_ASAP7_75t_R) replaced by spare_c01_or20 of spare_c01_ao210; _41527_/C1 moved from _17776_
  pair 1: first stage _41548_ (AO32x1_ASAP7_75t_R) replaced by spare_c01_or21 of spare_c01_ao211; _41549_/C2 moved from _17798_
  router violations after the change: 24, after the full route: 24
  metal only: all 87822 instances have their master, place, orientation and status
  changed  slow  setup    10.42 ps  hold    27.02 ps
  changed  fast  setup   174.29 ps  hold    10.17 ps
  PASS: setup 10.42 ps, hold 10.17 ps at the worst corners

Proofs
------

The RTL with the change is the engine's source as revision B synthesizes
it, with ``gb_over``'s two compares made ``>=`` (one line of
``ssd_gather.v``, written under ``build/revb/change2/rtl``). Its synthesis
gives the proof's hints; nothing in them is believed. With the hints of the
unchanged RTL's synthesis, the proof of the changed netlist ended with no
answer (exit 2: one compare point undecided at the end of the hint ladder,
then a clock gate without a partner), which is no pass; with the changed
RTL's own synthesis as hints (the log lines with the prover's name left
out)::

  equiv change2: 6_final 745666a10bfa9355, exit 0            (EQUIVALENT)
  equiv change2-unchanged: 6_final 18c2aeb35ec1cf70, exit 1  (NOT-EQUIVALENT)
  equiv-change2-bad: the unchanged engine was found unequal to the RTL with the change

Not done
--------

* The sign-off command was not run on the changed layout, and the trial
  writes no GDS of it: DRC, LVS, antenna, the grid and the sign-off timing
  of the changed engine stand on the router's own count and the flow's
  timing above.
* The change was not simulated, and its power was not estimated.
* The top was not laid out or timed against the changed engine; the change
  touches no port.
* Worked change 1, in the top, was not tried.

What it shows about the plan
----------------------------

The clusters hold the change, and a fix of this kind can be made in metal
and vias only with every cell in place. The plan's first mapping could not
be used at 714 ps: it taps the minimum after its select, which arrives
within 57 ps of the end of the cycle, and any OR after the release's compare
costs about 40 ps on a path with 53 ps of slack. The mapping that closes
uses 4 of cluster c01's 48 spares and none of its 16 XOR2, which the first
mapping had set in the mix.
