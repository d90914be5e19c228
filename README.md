# Queanbeyan-SSD

Queanbeyan-SSD is the four-port superspreader detector of a 3.2 Tb/s network
security monitor. It finds sources that contact unusually many destinations
on four 800GbE ports. Each port has its own engine, a hardened partition
(`ssd_engine`) that takes one descriptor every cycle of its 1.4 GHz clock
(1.5 GHz in the speed grade of release 1.3)
and returns a verdict (the source's smallest row estimate and an
over-threshold flag) exactly 16 cycles later. Flagged sources go to a
512-entry watch table in the top level (`ssd_top`), which merges them across
ports and issues alerts. The design is built on ASAP7 with two-port 64x64
SRAMs for every sketch bank (128 in the four engines) and four single-port
SRAMs in the watch table, 132 in all.

![The whole die of release 1.2, routed: four engines with their banks (white), the east strip with the watch macros; M1 to M3](doc/die_layout.png)

The die is 370.1 x 288.6 um: the four engines stacked in the west, each
319 x 66 um with its four row slices of eight banks, and the east strip with
the report queues, the watch table and its macros, the alert queue and the
control port (`make picture-die`; the engine alone: `doc/engine_layout.png`,
`make picture-engine`).

## Release 1.6: ECO 3, the read data held through a core reset

A core reset that falls after the core has done a read, while the control
side's request is still high, makes the core do the read again as it leaves
reset. The core loaded `core_rdata` at that access too, and when the control
side had already seen the first acknowledge enter its synchronizer it took
`core_rdata` at the next-but-one `cfg_clk` edge while the repeated access was
loading it, up to a core period before. The bits that differ are then sampled
while they change (design review, case R6). ECO 3 gives the core side a
register, `served`, which has no reset, is set once the acknowledge has been
1 and is cleared when the request is seen low, and loads the read data only
while it is 0. The read data therefore stays as the first access left it
until the transfer is over, through a core reset too (interface
specification, section Core reset). A read cut by a core reset returns the
value from before the reset when its first access landed before the reset,
and a counter clear done twice returns what its first landing cleared. The
change is a patch on ECO 2's patched copy (`eco/eco3/`, see `flow/eco3.mk`).

ECO 3 is made on the routed tops with ECO 2 of the two products, with their
engines unchanged (run eco3-01):

* revision B (1.4 GHz), in metal and vias only (`make grade-eco3 GRADE=revb`,
  `flow/ssd_top/eco3_spares.tcl`): a spare flop on the `core_ack` register's
  clock net, an AO22, an OR2 and three inverters of cluster c11, taken off
  their tie nets and wired; 15 nets routed again, every one of the 75,189
  instances with its master, place, orientation and status, no router
  violation;
* the 1.5 GHz grade (`make grade-eco3 GRADE=1500mhz`,
  `flow/ssd_top/eco3_cells.tcl`): the same gates and register as five new
  cells, legalised among the start's cells, which stay where they are; 9 nets
  routed again.

![ECO 3 on revision B's top (run eco3-01): the six spares taken from cluster c11 (red, the cluster orange), the core_ack register (blue) and the change's nets (green)](doc/eco3_revb.png)

![ECO 3 on the 1.5 GHz grade's top (run eco3-01): the five new cells (red) beside the core_ack register (blue), and the change's nets (green)](doc/eco3_1500mhz.png)

The pictures are made by `make picture-revb-eco3` and
`make picture-1500mhz-eco3` from the changed tops' final DEFs.

The test is the run `rdata_resets` of ECO 3's testbench and generator: 224
reads of a written `VRD_THRESHOLD` cut by core resets of 4, 12, 18 to 27, 36
and 44 core cycles falling 0 to 15 core cycles after the read's access, and
12 cut clears of `ALERT_COUNT`, with the testbench's new check that
`core_rdata` does not change within one core period before, or at, a
`cfg_clk` edge at which `ctl_rdata` loads. It passes in both simulators on the
RTL with ECO 3 at 714 ps and at 666 ps (`make signoff-eco3-checks`, which
also runs `clear_resets` and `ack_resets`), and fails on the core side
before ECO 3 (`make eco3-sim-unmended`) with 9 crossing errors at 714 ps and
6 at 666 ps. The check reads RTL paths, so it is compiled only with
`READ_DATA_CROSSING`, which the project's own runs set; the sign-off
command's bench runs `rdata_resets` without it.

Configurations, and whether their top has the control-port faults:

| Configuration | Case R5 (ECO 2) | Case R6 (ECO 3) | Sign-off verdict | Run |
|---|---|---|---|---|
| `ssd_top-revb-eco3`, the 1.4 GHz product (`signoff/ssd_top_revb_eco3.toml`) | mended | mended | **SIGNOFF PASS** | release-1.6-02 |
| `ssd_engine-revb` (`signoff/ssd_engine_revb.toml`) | none: the engine has no control port | none | **SIGNOFF PASS** | release-1.6-02 |
| `ssd_top-1500mhz-eco3`, the 1.5 GHz product (`signoff/ssd_top_1500mhz_eco3.toml`) | mended | mended | **SIGNOFF PASS** | release-1.6-02 |
| `ssd_engine-1500mhz` (`signoff/ssd_engine_1500mhz.toml`) | none | none | **SIGNOFF PASS** | release-1.6-02 |
| `ssd_top-revb-eco2`, release 1.5's top (`signoff/ssd_top_revb_eco2.toml`) | mended | **has the fault**; kept as a record and as ECO 3's start | **SIGNOFF PASS** | release-1.5 |
| `ssd_top-1500mhz-eco2`, release 1.5's top (`signoff/ssd_top_1500mhz_eco2.toml`) | mended | **has the fault**; kept as a record and as ECO 3's start | **SIGNOFF PASS** | release-1.5 |
| `ssd_top-revb`, release 1.4's top (`signoff/ssd_top_revb.toml`) | **has the fault** | **has the fault**; kept as a record | **SIGNOFF PASS** | release-1.5 |
| `ssd_top-1500mhz`, release 1.3's top (`signoff/ssd_top_1500mhz.toml`) | **has the fault** | **has the fault**; kept as a record | **SIGNOFF PASS** | release-1.5 |
| `ssd_top-eco1`, release 1.2's top (`signoff/ssd_top_eco1.toml`) | **has the fault** | **has the fault**; kept as a record | **SIGNOFF PASS** | release-1.5 |
| `ssd_engine`, release 1.2's engine (`signoff/ssd_engine.toml`) | none | none | **SIGNOFF PASS** | release-1.5 |
| `ssd_top`, release 1.1's top (`signoff/ssd_top.toml`) | **has the fault** | **has the fault**; kept as a record | **SIGNOFF PASS** | release-1.1 |

Release 1.6 is commit a59a9f6. One `make signoff` from a clean checkout of
it (run release-1.6-02, `runs/release-1.6-02.rst`, 193 minutes, exit 0)
gave these four verdicts with the pending list empty: the products' tops with 29 checks passed each
(revision B +11.4 ps setup at SS and +10.0 ps hold at FF, 537.5 mW, drop
1.58%; the grade +3.0 ps and +10.0 ps, 553.7 mW, 1.63%), and their engines
with 27 each, as in run release-1.5. Every own check in it passed: release
1.2's to 1.5's DEF hashes, ECO 3's runs in both simulators at both periods
with the runs on the core side before ECO 3 and on the surviving mutant
failing as they must, the flat timing, scan, reset and floorplan checks of
both changed tops, their proofs and bad inputs, the engine checks and the
spare check of revision B's levels before the ECOs. The changed tops' DEFs
and the recorded figures are those of the first release run, release-1.6
(`runs/release-1.6.rst`, of a4e5255), in which the floorplan check of the
grade's changed top counted ECO 3's register, a plain flop off the scan
chains, as a flop without scan; commit 5122ae4 lets the check take an ECO's
flops by name. The sign-off command's mutant draw leaves `served || core_ack`
stuck at 0 alive, since its bench runs without the crossing check;
`make eco3-sim-mutant` runs `rdata_resets` with the check on it and fails at
both periods.

## Release 1.5: ECO 2, the control port's acknowledge through a core reset

A core reset that cut a control transfer after the core had acknowledged it
made `ctl_ack` fall and rise again within the transfer: the reset cleared the
core's acknowledge while the request was still high, the core did the access
again as it left reset, and `ctl_ack` followed both edges. A master that had
seen it fall took the second rise as the acknowledge of its next request,
which the control side, still busy, never took (design review, case R5).
ECO 2 holds `ctl_ack` from its rise while the control side's request level is
1, so that it rises once a transfer, stays 1 until `ctl_req` has fallen, and
falls with `busy` (interface specification, sections Control port and Core
reset). In a transfer that no reset cuts it rises and falls at the same edges
as before. The change is a patch on ECO 1's patched copy (`eco/eco2/`, see
`flow/eco2.mk`); `rtl/` stays release 1.1's.

ECO 2 is made on the routed tops of the two products, with their engines
unchanged:

* revision B (1.4 GHz), in metal and vias only (run eco2-01; `make grade-eco2 GRADE=revb`,
  `flow/ssd_top/eco2_spares.tcl`): an AND4 and an OR2 of spare cluster c11,
  41.1 um from the `ctl_ack` register, taken off their tie nets and wired;
  10 nets routed again, every one of the 75,189 instances with its master,
  place, orientation and status, no router violation;
* the 1.5 GHz grade, which has no spare cells (`make grade-eco2 GRADE=1500mhz`,
  `flow/ssd_top/eco2_cells.tcl`): the same two gates as new cells,
  legalised beside the register among the start's cells, which stay where
  they are; 7 nets routed again.

![ECO 2 on revision B's top (run eco2-01): spare_c11_and40 and spare_c11_or20 (red) of cluster c11 (orange), the ctl_ack register (blue) and the change's two new nets (green)](doc/eco2_revb.png)

![ECO 2 on the 1.5 GHz grade's top (run eco2-01): the two new cells (red) beside the ctl_ack register (blue), and the change's two new nets (green)](doc/eco2_1500mhz.png)

The pictures are made by `make picture-revb-eco2` and
`make picture-1500mhz-eco2` from the changed tops' final DEFs.

The test is the run `ack_resets` of ECO 2's testbench and generator (a core
reset falling at ten points from 5 ns before the `cfg_clk` edge that takes a
transfer to 62 ns after it, at 4, 14 and 20 core cycles, each followed at
once by the next request and a read of what it wrote, and at 14 cycles also
with the next request 3 `cfg_clk` cycles later), with the testbench's new
check that `ctl_ack` is 0 while no request is raised. It passes in both
simulators on the RTL with ECO 2 at 714 ps and at 666 ps (`make eco2-sim`,
`make eco2-sim ECO2_SIM_GRADE=1500mhz`), and fails on the control side
before ECO 2 (`make eco2-sim-unmended`): four reads return `0xFFFF` in
place of the value written just before, and `ctl_ack` is 1 with no request
raised at four `cfg_clk` edges.

Release 1.5 is commit b96a277. One `make signoff` from a clean checkout of
it (run release-1.5, `runs/release-1.5.rst`) gave SIGNOFF PASS on the eight
configurations of that release (the table above gives them) with
the pending list empty, every own check of ECO 2's two tops and of release
1.2's layouts passing, and release 1.2's, 1.3's and 1.4's DEFs with their
recorded hashes. It ended with exit 2: the flat timing of the grade and of
revision B lost their shift sessions to the machine's out-of-memory killer
while a CI trial ran beside it, and both passed when run again alone on the
same build; the whole run was not repeated. The sign-off command's layout checks with the frozen check pass on
both changed tops (revision B: no cell added, removed or moved, 11 nets
rerouted, setup +11.4 ps at SS and hold +10.0 ps at FF; the grade: 2 cells
added, none removed or moved, 7 nets rerouted, setup +3.1 ps and hold
+10.0 ps), and revision B's changed top is proved equal to the RTL with ECO 2
and its start unequal to it, and so is the grade's (`make grade-eco2-equiv`),
in run eco2-01 (`runs/eco2-01.rst`).

## Release 1.4: revision B, with spare cells

Release 1.4 adds revision B of the 1.4 GHz product: release 1.2 laid out anew
with spare cells designed into both levels, so that a logic fix found after
tape-out can be made on the routed databases by changing metal and vias
only. Its function (the release-1.1 RTL with ECO 1's patch, synthesized from
the patched copy at both levels), `core_clk` at 714 ps, constraints,
outline, pins and pin order, floorplan, memories and every target are
release 1.2's. It is built by the machinery of the speed grade
(`make TARGET GRADE=revb`, under `build/revb`, with the settings of
`flow/grades/revb.mk`), and `rtl/` is unchanged. The spare plan is the design
plan's section Spare cells. Releases 1.2 and 1.3 stay as they were:
`make release12-defs` and `make release13-defs` hold their final DEFs to the
hashes that their own clean runs wrote.

![Revision B's engine, routed (run release-1.4): the spare clusters boxed and named, spare cells in red, banks white](doc/engine_layout_revb.png)

![Revision B's die (run release-1.4): the top's 23 spare clusters in the port column, the pin margins and the east strip; engines and watch macros outlined](doc/die_layout_revb.png)

The pictures are made by `make picture-revb-engine` and `make picture-revb-top`
from the final DEFs and the spare plan's listing of each level.

| Configuration | Sign-off verdict | Run |
|---|---|---|
| `ssd_engine` (`signoff/ssd_engine.toml`) | **SIGNOFF PASS** | release-1.4-02 |
| `ssd_top-eco1`, release 1.2's top (`signoff/ssd_top_eco1.toml`) | **SIGNOFF PASS** | release-1.4-02 |
| `ssd_engine-1500mhz` (`signoff/ssd_engine_1500mhz.toml`) | **SIGNOFF PASS** | release-1.4-02 |
| `ssd_top-1500mhz` (`signoff/ssd_top_1500mhz.toml`) | **SIGNOFF PASS** | release-1.4-02 |
| `ssd_engine-revb` (`signoff/ssd_engine_revb.toml`) | **SIGNOFF PASS**, also under the release bars (`--release`) | release-1.4-02 |
| `ssd_top-revb` (`signoff/ssd_top_revb.toml`) | **SIGNOFF PASS**, also under the release bars (`--release`) | release-1.4-02 |

Release 1.4 is commit 3850543. One `make signoff` from a clean checkout of
it (run release-1.4-02, 74 minutes) gave these six verdicts with the
pending list empty, every check of the project's own passed on the three
products' layouts (release 1.2, the grade and revision B), release 1.2's
and the grade's final DEFs kept their recorded hashes, every figure came out
equal to the recorded ones, and the run ended with exit 0.
`signoff run --release` passed on both of revision B's configurations on
that build, with its figures in `runs/signoff.csv`. The run before it
(release-1.4, of 3257f84) gave the same verdicts but lost one of the
project's own checks to a race between two makes, fixed in d271841 (run
records `runs/release-1.4.rst` and `runs/release-1.4-02.rst`). The commits
after 3850543 add the trial of worked change 2 below, its CI step and
documents, and change nothing that `make signoff` builds or checks.
**Revision B is signed off.** Its top has the control-port fault of design
review case R5; release 1.5 mends it with ECO 2 on the routed database, and
`ssd_top-revb` stays as a record and as ECO 2's start.

Spare cells by level, apart from the logic's own cells (run release-1.4-02,
`make grade-check-spares GRADE=revb`):

| Level | Clusters | Spare cells (ties included) | Flip-flops | Gates | Tie cells | Spare area | Logic cell area | Share |
|---|---|---|---|---|---|---|---|---|
| `ssd_engine` | 15 | 840 | 120 | 600 | 120 | 116.6 um2 | 5,726.8 um2 | 2.04% |
| `ssd_top` | 23 | 1,311 | 184 | 920 | 207 | 165.0 um2 | 6,498.0 um2 | 2.54% |

Each cluster holds one change of 8 flip-flops and 40 gates, and every logic
cell of its level has at least one cluster's count of every kind within
50 um (smallest margin 6.2 um in the engine and 4.2 um in the top). The four
engines carry 3,360 spares, so the die holds 4,671.

Worked change 2 of the spare plan (the over-threshold flag also set at
equality) was made in metal and vias only on a copy of revision B's routed
engine, as a trial of the plan (`make grade-spare-change2 GRADE=revb`, with
`flow/ssd_engine/spare_change2.tcl`; run record `runs/revb-change2-01.rst`).
The plan's first mapping, an equality of the minimum and an OR into
`gb_over`'s D, routes but misses setup by 143.9 ps at SS, because it taps
the minimum after its select; the script refuses it
(`make grade-spare-change2-bad GRADE=revb`). The change as made turns the
first stage of each pair's compare chain from "bit 0 greater" into "bit 0
greater or equal", with an AO21 and an OR2 of cluster c01 a pair: 4 spares
taken, 12 nets routed again, every one of the 87,822 instances with its
master, place, orientation and status, 24 router violations as after the
full route, setup +10.42 ps at SS and hold +10.17 ps at FF by the flow's
extraction (the path into `gb_over` from +53.0 to +10.4 ps). The changed
netlist is proved equal to the RTL with `gb_over`'s compares made `>=`, and
the unchanged one unequal to it (`make grade-spare-change2-equiv GRADE=revb`).
The trial is no sign-off: the sign-off command was not run on the changed
layout (no GDS of it is written), it was not simulated, and its power was
not estimated. Worked change 1, in the top, was not tried.

## Release 1.3: the 1.5 GHz grade

Release 1.3 adds a speed grade of release 1.2 with `core_clk` at 1.5 GHz
(666 ps): the same function (the release-1.1 RTL with ECO 1), die, pins and
pin order, memories and floorplan, laid out anew at both levels in a build
folder of its own (`make TARGET GRADE=1500mhz`, under `build/1500mhz`, with
the settings of `flow/grades/1500mhz.mk`). It runs at 666 ps rather than
667 ps because its testbench needs cases made for its own period, and the
model can make them at 666 ps but not at 667 ps, where the core clock and
`cfg_clk` have edges at the same time (constraints document, section Speed
grades). The grade's cases are `tests/cases-1500mhz`, made by the release's
generator with `--core-period-ps 666` (their README says case by case what
differs from the 714 ps cases), and ECO 1's are made from its patched copy
by `make grade-1500mhz-cases-eco1`. The testbench is the release's. Release
1.2 stays as it was: its configurations, scripts' results and databases are
unchanged, `make release12-defs` holds its three final DEFs to the hashes
that its own `make signoff` wrote (`runs/release-1.2.sha256`), and
`make case-sums` holds its cases and ECO 1's to their bytes. The release
notes (`doc/release_notes.rst`) say what the grade took, path class by path
class; the run records are `runs/engine-1500-01.rst`,
`runs/top-1500-place-01.rst`, `runs/top-1500-route-01.rst`,
`runs/top-1500-cts-01.rst` and `runs/release-1.3.rst` at 667 ps, and
`runs/top-1500-route-02.rst`, `runs/release-1.3-666.rst` and
`runs/release-1.3-666-02.rst` at 666 ps.

![The whole die of the 1.5 GHz grade, routed (release-1.3-666-02): the same outline, engines and macros as release 1.2's; M1 to M3](doc/die_layout_1500mhz.png)

The picture is made by `make picture-die-1500mhz` from the grade's GDS.

| Configuration | Sign-off verdict | Run |
|---|---|---|
| `ssd_engine` (`signoff/ssd_engine.toml`) | **SIGNOFF PASS** | release-1.3-666-02 |
| `ssd_top-eco1`, release 1.2's top (`signoff/ssd_top_eco1.toml`) | **SIGNOFF PASS** | release-1.3-666-02 |
| `ssd_engine-1500mhz` (`signoff/ssd_engine_1500mhz.toml`) | **SIGNOFF PASS**, also under the release bars (`--release`) | release-1.3-666-02 |
| `ssd_top-1500mhz` (`signoff/ssd_top_1500mhz.toml`) | **SIGNOFF PASS**, also under the release bars (`--release`) | release-1.3-666-02 |

Release 1.3 is commit 37d06c3 (releases 1.2, 1.1 and 1.0 are 9cfd394,
cf60656 and 3aa0773). One `make signoff` from a clean checkout of it (run
release-1.3-666-02, 100 minutes) gave these four verdicts with the pending
list empty, every check of the project's own passed on release 1.2's and
the grade's layouts, release 1.2's three DEFs came out with its own hashes
and its figures equal to run release-1.2's, and the run ended with exit 0.
`signoff run --release` passed on both of the grade's configurations on
that build, with that run's figures in `runs/signoff.csv`.

The run before it (release-1.3-666, of 3b7f4b3) ended with two of the
project's own checks failing, both now closed: flat timing of release 1.2's
ECO read the grade engine's extraction (each flat-timing run now reads its
own configuration's, commit 9056506), and the grade's balance between the
levels missed its 30 ps allowance at engine 2 by 2.3 ps, because the top's
ECO measured the engines with their late insertion and left engine 2
untrimmed (the ECO now measures as flat timing does, commit 8b1c63e, run
record release-1.3-666-02). The commits after 37d06c3 change documents and
run records, and no built file.
**The grade is signed off at 666 ps.** Its top has the control-port fault of
design review case R5; release 1.5 mends it with ECO 2 on the routed
database, and `ssd_top-1500mhz` stays as a record and as ECO 2's start.

## Release 1.2

Release 1.2 is ECO 1 on the release-1.1 top: the seven statistics counters
of the control registers can be cleared by a write while traffic runs, and a
clear returns the value that it cleared (interface specification, section
Counter clears against counted events). The change was made the way a
signed-off block is changed, as a scripted ECO stage on the release-1.1
top's routed database. The release-1.1 design stays buildable as it was, and
the change is a set of patches in `eco/eco1` (see `flow/eco.mk`). The
release notes are in `doc/release_notes.rst`, the ECO's run record in
`runs/top-eco1-01.rst`, and the integration notes in `doc/integration.rst`.

| Configuration | Sign-off verdict | Run |
|---|---|---|
| `ssd_engine` (`signoff/ssd_engine.toml`) | **SIGNOFF PASS**, also under the release bars (`--release`) | release-1.2 |
| `ssd_top-eco1`, ECO 1 of the top (`signoff/ssd_top_eco1.toml`) | **SIGNOFF PASS**, also under the release bars (`--release`) | release-1.2 |

**The design is signed off.** Its top has the control-port fault of design
review case R5, which release 1.5 does not mend in release 1.2's top:
`ssd_top-eco1` is kept as a record. One `make signoff` from a clean checkout of
commit 9cfd394 (run release-1.2, 57 minutes) gave both verdicts, and every
check of the project's own passed on the ECO's layout. The commits after it
change no built file. The release bars were applied in the working tree to
layouts with the same DEF, and the pending list is empty. The ECO added 751
cells, removed 140, moved none of the start's and routed 2,790 nets again.
The frozen check holds ports, pins, pin order, outline, clock tree and
placement to the release-1.1 top. Release 1.1 is commit cf60656, release 1.0
commit 3aa0773; the release-1.1 top keeps its configuration
(`signoff/ssd_top.toml`).

## Targets and results

Each figure comes from the run named, recorded in `runs/` (the whole
sign-off runs' figures in `runs/signoff.csv`). Release-1.3-666-02 is `make signoff`
from a clean checkout of 37d06c3, which builds and signs off release 1.2 and
the 1.5 GHz grade at 666 ps; the grade's engine came out as in
release-1.3-666 (of 3b7f4b3), and release-1.3, of ed4cced, was the grade at
667 ps. Release-1.2 is `make signoff` from a clean checkout of 9cfd394.

### Revision B (release 1.4) beside release 1.2

Revision B's targets are release 1.2's. Its figures are run release-1.4-02's,
release 1.2's run release-1.2's.

| Item | Target | Release 1.2 | Revision B | Run |
|---|---|---|---|---|
| Setup, `core_clk` | 714 ps at SS, 5% OCV, 21 ps uncertainty | engine +26.0 ps, top +23.7 ps | engine +22.5 ps, top +11.4 ps | release-1.4-02 (sign-off, extracted) |
| Hold | SS and FF, 8 ps uncertainty | engine +8.9 ps, top +11.1 ps | engine +9.1 ps, top +10.7 ps | release-1.4-02 |
| Flat timing of the die | no negative slack, levels within 30 ps | setup +23.9 ps, hold +8.9 ps; engines -12.0 to +0.7 ps (SS), +9.7 to +15.0 ps (FF) | setup +10.6 ps, hold +9.7 ps; engines -20.6 to -4.9 ps (SS), +11.8 to +17.4 ps (FF) | release-1.4-02 (`make grade-revb-own-checks`) |
| Scan shift | both levels and through the die | passes | passes (spare flops off the chains) | release-1.4-02 |
| Descriptor to verdict | 16 cycles at every port | 16 | 16, in RTL and both final netlists | release-1.4-02 (bench, gatesim) |
| Throughput | one descriptor a cycle at every port | 1000 per 1000 cycles | 1000 per 1000 cycles | release-1.4-02 |
| Static IR drop | 3% per rail, 1% engine and 2% top | engine 0.56%, top 1.57% | engine 0.54%, top 1.58% | release-1.4-02 (sign-off) |
| Vt mix | SLVT at most 32% of cells | engine 8.0%, top 9.1% | engine 10.2%, top 12.7% | release-1.4-02 |
| Outline, pins, channels | release 1.2's die, engine, pins and pin order | 370.1 x 288.6 um, engine 319.0 x 66.4 um, channels 5.44 um | the same; every signal pin where release 1.2 has it | release-1.4-02 (floorplan checks) |
| Port delays | the neighbours' budgets | met | met | release-1.4-02 (sign-off slack) |
| Power | | engine 127.0 mW, die 535.8 mW | engine 127.3 mW, die 537.5 mW | release-1.4-02 (sign-off power check) |
| Clock skew | | engine 32.4 ps, top 47.2 ps | engine 26.6 ps, top 46.4 ps | release-1.4-02 |
| Utilization | engine 62%, top 64% at the start | engine 65.3%, top 65.3% | engine 66.1%, top 67.1% | release-1.4-02 (floorplan checks) |
| Cells placed | | engine 37,713, top's own 36,208 | engine 39,214, top's own 38,773 (spares included) | release-1.4-02 |
| Spare cells | one change of 8 flip-flops and 40 gates within 50 um of every logic cell, at most 3% of the logic's area | none | engine 840 (2.04%), top 1,311 (2.54%) | release-1.4-02 (spare check) |

### The 1.5 GHz grade (release 1.3)

| Item | Target | Result | Run |
|---|---|---|---|
| Period | 1.5 GHz, `period_ns` at most 0.667 | 666 ps (1.5015 GHz) | release-1.3-666-02 |
| Setup, `core_clk` | 666 ps at SS, 5% OCV, 21 ps uncertainty | engine +14.1 ps; top +3.1 ps at SS | release-1.3-666-02 (sign-off, extracted) |
| Hold | SS and FF, 8 ps uncertainty | engine +9.1 ps; top +10.0 ps at FF | release-1.3-666-02 |
| Scan shift | `cfg_clk` and the shift clock at 100 MHz | both levels pass setup and hold in `shift`; a pattern passes every chain of the engine, the top and the whole die | release-1.3-666-02 (sign-off; `make grade-1500mhz-own-checks`) |
| Flat timing of the die | no negative slack at 666 ps, levels within 30 ps | func: setup +9.1 ps at SS, hold +9.1 ps at FF; shift passes; engines -20.6 to -9.9 ps (SS) and +1.7 to +9.5 ps (FF) from the top's registers | release-1.3-666-02 (`make grade-1500mhz-own-checks`, on the sign-off extraction) |
| Vt mix | SLVT at most 32% of cells, LVT free | engine 11.8%, top 18.7% | release-1.3-666-02 |
| Outline | release 1.2's die, engine, channels, pins and pin order | the same outline; every signal pin of both levels where release 1.2 has it | release-1.3-666-02 (floorplan checks; pins from release 1.2's DEF) |
| Port delays | release 1.2's: descriptors 320 ps, verdicts 390 ps, alerts 357 ps, control port 5 ns | met at both levels | release-1.3-666-02 (sign-off slack) |
| Static IR drop | 3% per rail, 1% engine and 2% top | engine 0.55%, top 1.63% (VDD) on the grade's workload; 0.56% and 1.69% with the SRAMs' power scaled to 666 ps | release-1.3-666-02 (sign-off; scaling in the constraints document) |
| Descriptor to verdict | 16 cycles at every port | 16 at every port, in RTL and in every gate-level run of both final netlists | release-1.3-666-02 (bench and gatesim at 666 ps) |
| Throughput | one descriptor a cycle at every port | 1000 verdicts per 1000 cycles at the slowest port | release-1.3-666-02 (`workload` at 666 ps) |
| Counter clear | as release 1.2 | `counter_clear` and `clear_resets` in the sign-off bench, `counter_stop` in both simulators, at 666 ps | release-1.3-666-02; CI step grade-eco1-sim |
| Clock skew | the top's brought down, or derived | top 47.8 ps (release 1.2: 47.2), kept and derived in the constraints document; engine 23.5 ps | release-1.3-666-02 |
| Power | | engine 131.0 mW, die 553.7 mW on the grade's workload | release-1.3-666-02 (sign-off power check) |
| Cells | | engine 28,983 after synthesis (37,017 placed); top's own 28,276 after synthesis (36,427 placed) | release-1.3-666-02 |
| Utilization | | engine 65.3%, top 65.4% after routing | release-1.3-666-02 (floorplan checks) |

### Release 1.2 (1.4 GHz)

Its top is ECO 1 (`ssd_top-eco1`) and its engine is the release-1.1 engine,
unchanged.

| Item | Target | Result | Run |
|---|---|---|---|
| Setup, `core_clk` | 714 ps at SS, 5% OCV, 21 ps uncertainty | engine +26.0 ps; top +23.7 ps at SS | release-1.2 (sign-off, extracted) |
| Hold | SS and FF, 8 ps uncertainty | engine +8.9 ps; top +11.1 ps at FF | release-1.2 |
| Flat timing of the die | no negative slack, levels balanced within 30 ps | func: setup +23.9 ps at SS, hold +8.9 ps at FF; shift passes at both corners; engines -12.0 to +0.7 ps (SS) and +9.7 to +15.0 ps (FF) from the top's registers | release-1.2 (`make eco1-flat-timing`) |
| Descriptor to verdict | at most 16 cycles, same at every port | 16 at every port, in RTL and in every gate-level run of both final netlists | testbench, every run; sign-off gatesim |
| Throughput | one descriptor a cycle at every port | 1000 verdicts per 1000 cycles at the slowest port | testbench run `workload` |
| Counter clear | a clear at W, an event at W counted after it, the cleared value returned | every counter, alone, at an event, stopped, and first after each reset | testbench runs `counter_clear`, `counter_stop`, `clear_resets` |
| Static IR drop | 3% per rail, 1% engine and 2% top | engine 0.56% VDD, 0.50% VSS; top 1.57% with each engine at 127 mW | release-1.2 (sign-off) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | both levels pass | release-1.2 |
| Power | | engine 127.0 mW, die 535.8 mW on the workload | release-1.2 (sign-off power check) |
| Vt mix | SLVT at most 32% of cells | engine 8.0%, top 9.1% of the final netlists | release-1.2 (`make engine-vt-mix eco1-vt-mix`) |
| Cells | 30,000 an engine (ceiling 60,000), 27,000 top | 29,731 an engine (ROWS = 4), 28,254 in the top's own logic | sign-off size check |
| ECO size | goals set from the patch step: at most 1,010 added, 140 removed, 0 moved, 3,400 nets routed again | 751 added, 140 removed, 0 moved, 2,790 nets | release-1.2 (sign-off frozen and goals checks) |
| Die area | engine at most 21,200 um2, top at most 106,900 um2 | 21,190 and 106,827 um2 | engine-outline, top-outline |
| Utilization | engine 62%, top 64% at the start | after routing engine 65.3%, top 65.3% (the project's floorplan check) | release-1.2 (`make check-floorplan-engine`, `eco1-check-floorplan`) |
| Channels | at most 10 um | 5.44 um | top-outline |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | engine 28 and 19; top 27 and 20 | sign-off mutants |

The SRAMs' Liberty is typical-only, so every figure that rests on it is an
estimate. The engine came out at about half the first estimate of cells
with every row built; the planned size was corrected to 30,000 cells, and
the die holds about 150,000 placed cells.

## What is closed and what is open

Closed in release 1.6: the read-data fault of design review case R6, by
ECO 3 on revision B's routed top with ECO 2 in metal only and on the grade's
with five new cells (run eco3-01), with the run `rdata_resets` and the
testbench's crossing check, seen to fail on the core side before ECO 3; and
the integration notes' hand-off sets, which now name the products' sets;
and one clean `make signoff` with every own check passing (run
release-1.6-02). Open in release 1.6: the tops before ECO 3 keep the fault
(they are records), and the proofs cannot show the start unequal to the RTL
with ECO 3 (below).

Closed in release 1.5: the control-port fault of design review case R5, by
ECO 2 on revision B's routed top in metal only and on the grade's with two
new cells (run eco2-01), with the run `ack_resets` and the testbench's check
that `ctl_ack` is 0 while no request is raised, both seen to fail on the
control side before ECO 2; and four passages of the documents (the reset
pins' bound in shift in the integration notes, a report whose epoch is
current again in the interface specification's watch table, the handshake
through a core reset in its section Core reset, and the design review's
case R5). Open in release 1.5: release 1.2's and release 1.1's tops keep the
fault.

Closed in release 1.4: revision B, release 1.2 laid out anew with spare
cells at both levels (design plan, section Spare cells; run records revb-01,
release-1.4 and release-1.4-02), the spare check that holds each final DEF
to the plan, and
the pictures with the clusters marked. The plan was read before the first
layout with spares by a reviewer who had no part in it (design review, S1
to S13). Release 1.3's grade DEFs are held to their hashes like release
1.2's. Worked change 2 was then made in metal only on a copy of revision
B's routed engine as a trial (run revb-change2-01): the plan's first mapping
misses setup and is refused, and the change made on the compare's first
stage closes and is proved. Open in release 1.4: worked change 1 is traced
through the netlist but not made, change 2's trial is not signed off or
simulated, and CI's wall time (runs/ci-steps.rst).

Closed in release 1.3: the 1.5 GHz grade laid out and checked at both
levels at 666 ps (the watch table's entry path held in place, run
top-1500-place-01; a third repair pass on the routed database, run
top-1500-route-01; the source key's registers beside the entry path, run
top-1500-route-02), the grade's own testbench cases, with the generator and
the model taking the core period as a setting, and the grade's function,
gate-level runs, coverage, mutants, power and drop judged at its own period.
The grade's study at 714 ps, which stood in while the bench could not run
at the grade's period, is gone. Also two findings of the review of release
1.2: the ECO's frozen reason gives the removed-cell list by kind and count,
checked by `scripts/eco_frozen.py`, and the three mutants that survived the
ECO's draw are run against `counter_stop` in both simulators (run
eco1-mutants-01). Also closed in release 1.3: the balance of the grade's die, by the top's
ECO measuring the engines as flat timing does (run release-1.3-666-02;
engine 2 from -32.3 to -10.8 ps at SS). Open in release 1.3: the top's
small setup slack at 666 ps (+3.1 ps), its clock skew, which is kept, and
the drop with the SRAMs at 1.5 GHz, which is an estimate.

Closed in release 1.2: the counters cleared by a write (ECO 1, run
top-eco1-01), and three findings of the review of release 1.1: the runs table
gives area and overflow from the flow's reports (`scripts/run_figures.py`),
CI runs its steps side by side (21 minutes with the ECO's steps, against 55
for the serial steps without them; run record ci-steps), and the die picture is drawn without the macros' names. Closed
in release 1.1: the top's static drop (the engine's supply pins drawn at the
top's M7 crossings, run top-route-11), the top's clock skew (67 to 47 ps),
and a hand-off manifest that names a clean commit. Closed in release 1.0:
the watch table's entry select, a fault of the watch table found by the
review of that change (design review, case WS9), hold inside the top, a bump
on every M9 strap, `scan_en` timed in `shift` at both levels, and the clock
balance between the levels.

Open for release 1.2: nothing on the sign-off command's list. The
weaknesses listed at the end stand.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL of release 1.1, one module per file; `rtl/models/` simulation models of the SRAMs and the clock gate cell |
| `flow/grades/` | the settings of each speed grade (`1500mhz.mk`) and of revision B (`revb.mk`), read with `GRADE=` |
| `designs/` | the engine's design file and those of the grade (generated by `scripts/grade_files.py`) |
| `eco/eco1/` | ECO 1 of release 1.2: the patches to the RTL, the testbench and model, and the reset run, and the patched design's file list |
| `eco/eco2/` | ECO 2 of release 1.5: the patches to ECO 1's RTL (the control side's acknowledge) and to its testbench, generator and cases README (the run `ack_resets`), and the design's file list |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases at 714 ps; `tests/case_sums.sha256` their sums and ECO 1's |
| `tests/cases-1500mhz/` | the grade's cases at 666 ps, generated, with a README of what differs |
| `tests/scan/`, `tests/reset/` | scan shift simulation of every chain, four-state reset simulation |
| `model/` | the bit-exact reference model and the case generator, both with the core period as a setting |
| `flow/` | kit set-up, constraints, floorplan, grid, clock and scan scripts of each level, the spare cells' placement (`spares.tcl`), the project's own checks |
| `scripts/` | generators and checks of the project's own, among them the spare check (`spare_check.py`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the plan (specification), the interface specification, constraints, design review |
| `runs/` | the table of runs and a record of each run that decided something. In `runs.csv`, overflow is the tracks over capacity in the final global route (for an ECO, its incremental route) and `area_um2` the flow's design area less the engines; `scripts/run_figures.py BUILD STAGE` prints both, and older rows without a recorded figure keep n/a |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It sets up the kit, runs the model's unit tests, the reset simulation and
the self-tests of the project's checks, runs the sign-off command's lock,
design, bench, coverage and mutant checks on the engine, the release-1.1 top
and ECO 1, lays out both levels at full size through detailed routing and the
timing ECO, runs ECO 1 on the top it built, lays out the 1.5 GHz grade's
engine and top the same way, runs the sign-off command's early
checks and layout checks (placement, macros, grid, routing, slack, the
engine's drop, and for the ECO the frozen check) on them, holds them to the
floorplan and scan targets, proves each level's, the ECO's and the grade's
last netlists equal to their RTL, checks release 1.2's DEF hashes and the
grade's generated files, runs the patched testbench's counter runs in both
simulators, runs flat timing of the die (with its bad-input runs), shifts a
pattern through every scan chain of each level and of the whole die, checks
the Vt mix, and checks every netlist, LEF list and GDS, and the hand-off set
as handed over, for the withdrawn 128x64 shape. For the grade's function it
checks the committed grade cases against the generator and the release's and
ECO 1's cases at 714 ps against their sums (each with a bad-input run),
makes ECO 1's cases at 666 ps, runs the sign-off command's bench of both
grade levels on the RTL at 666 ps, and ECO 1's counter runs at 666 ps in
both simulators. Revision B's engine and top are laid out the same way, with
their layout, early and floorplan checks, the proofs of both last netlists
and the spare check with its bad input; its function is release 1.2's, whose
function steps stand for it, and release 1.4's DEF hashes are checked. For
ECO 2 it makes ECO 2's copy, runs `ack_resets` in both simulators at 714 ps
and at 666 ps, each with its run on the control side before ECO 2, which
must fail, makes ECO 2 on revision B's and on the grade's routed top, and
runs the sign-off command's layout checks with the frozen check, the
floorplan check and both proofs on each. For ECO 3 it does the same on the
tops with ECO 2, with `rdata_resets`, `clear_resets` and `ack_resets` in both
simulators at both periods and `rdata_resets` on the core side before ECO 3,
and checks release 1.5's DEF hashes. The steps run side by side as
their inputs allow, within 15 threads at pinned counts
(`scripts/ci_steps.sh`), and each writes its log to `build/ci/`. It ends with
a line `N passed, N failed`.

`make signoff` is the release run: from a clean checkout it builds the
engine, the release-1.1 top and ECO 1 to GDS, the 1.5 GHz grade's engine
and top and revision B's engine and top (independent builds side by side),
ECO 1's cases at 666 ps, ECO 2's and ECO 3's copies and cases, and ECO 2 and
then ECO 3 on the grade's and on revision B's routed tops with their views.
It then runs the sign-off command whole, with the figures recorded, on the
two products that ECO 3 changes and on their engines, whose reports the tops
read: `ssd_engine-1500mhz`, `ssd_engine-revb`, `ssd_top-1500mhz-eco3` and
`ssd_top-revb-eco3`. On the changed tops it runs flat timing of the die,
scan shift of the top and of the die, the reset simulation on the RTL with
ECO 3, the floorplan, Vt mix and feed-point checks and both proofs; on their
engines scan shift, the floorplan check, the Vt mix and, for revision B, the
spare check with its bad input; ECO 3's runs in both simulators at both
periods with their bad input; release 1.2's to 1.5's DEF hashes, the grade's
generated files, the cases' sums and the grade's cases against the
generator, and the withdrawn-shape check. It writes the hand-off sets of the
two products (`build/1500mhz/handoff-eco3`, `build/revb/handoff-eco3`). The
configurations of earlier releases are records whose verdicts stand from
their release runs while their DEFs keep those runs' hashes;
`make signoff-records`, on the same build, signs them off again with their
own checks. Any failure fails it. The recorded figures end up in `build/signoff/signoff.csv`, and the
committed `runs/signoff.csv` is put back before the hand-off, so that the
manifest names a clean commit. Copy the new file to `runs/signoff.csv` and
commit it after the run. The top's drop is judged only in the whole run,
because the top takes each engine's power from the engine's own whole run;
CI's layout checks of the top leave it out.

The grade is built by the same targets with `GRADE=1500mhz` (for example
`make top-final GRADE=1500mhz`), in `build/1500mhz`. It reads release 1.2's
final DEFs for its pins and ECO 1's patched copy for the top's RTL, and
builds them first when they are missing. `make grade-1500mhz-own-checks` and
`make grade-1500mhz-handoff` run its own checks and its hand-off set
(`build/1500mhz/handoff`); `make grade-1500mhz-cases` writes its cases,
`make grade-1500mhz-cases-check` compares them with the generator,
`make grade-1500mhz-cases-eco1` makes ECO 1's at 666 ps,
`make grade-1500mhz-eco1-sim` runs ECO 1's counter runs at 666 ps,
`make case-sums` checks the 714 ps cases' bytes, and
`make signoff-bench-ssd_engine_1500mhz` (or `_top_`) runs the sign-off
command's bench alone;
`make signoff-full-ssd_engine_1500mhz` and `make signoff-full-ssd_top_1500mhz`
its whole sign-off runs, engine first. `make grade-files` checks the grade's
generated files against `scripts/grade_files.py`, and `make release12-defs`
release 1.2's DEF hashes.

Revision B is built the same way with `GRADE=revb`, in `build/revb`, and
reads the same inputs from release 1.2's build. `make grade-revb-own-checks`
runs its own checks, `make grade-check-spares GRADE=revb` the spare check
alone (`grade-check-spares-bad` its bad-input run), `make grade-revb-handoff`
writes its hand-off set (`build/revb/handoff`), and
`make signoff-full-ssd_engine_revb` and `make signoff-full-ssd_top_revb` are
its whole sign-off runs, engine first. `make release13-defs` checks the
grade's DEF hashes (`runs/release-1.3.sha256`). The trial of worked change 2
runs from revision B's build: `make grade-spare-change2 GRADE=revb` makes the
change on a copy of the routed engine (`build/revb/change2/stage`),
`make grade-spare-change2-bad GRADE=revb` runs the plan's first mapping,
which the script must refuse, and `make grade-spare-change2-equiv GRADE=revb`
runs both proofs; `CHANGE2_MAPPING=select` tries the equality of each pair.

ECO 2 is built from each grade's build: `make eco2-src` makes the copy,
`make eco2-sim` and `make eco2-sim-unmended` run the new run (with
`ECO2_SIM_GRADE=1500mhz` at 666 ps, after `make eco2-cases-1500mhz`),
`make grade-eco2 GRADE=revb` (or `GRADE=1500mhz`) synthesizes the RTL with
ECO 2 and makes the change on the grade's routed top in `build/GRADE/eco2`,
`make grade-eco2-equiv`, `make grade-eco2-own-checks`,
`make grade-eco2-layout-signoff` and `make grade-eco2-handoff` (each with
`GRADE=`) run its proofs, own checks, layout checks and hand-off set, and
`make signoff-full-ssd_top_revb_eco2` and `make signoff-full-ssd_top_1500mhz_eco2`
are its whole sign-off runs, after the grade's engine's. `make release14-defs`
checks revision B's DEF hashes (`runs/release-1.4.sha256`).

ECO 3 is built in the same way on ECO 2's routed tops: `make eco3-src`,
`make eco3-cases-1500mhz`, `make eco3-sim`, `make eco3-sim-unmended`,
`make eco3-sim-mutant` and `make eco3-sim-bridge` (with
`ECO3_SIM_GRADE=1500mhz` at 666 ps, both periods at once by
`make signoff-eco3-checks`), `make grade-eco3 GRADE=revb` (or
`GRADE=1500mhz`) in `build/GRADE/eco3`, `make grade-eco3-equiv`,
`make grade-eco3-own-checks`, `make grade-eco3-layout-signoff`,
`make grade-eco3-handoff` and `make grade-engine-checks` (each with
`GRADE=`), and `make signoff-full-ssd_top_revb_eco3` and
`make signoff-full-ssd_top_1500mhz_eco3`, after the grade's engine's.
`make release15-defs` checks ECO 2's DEF hashes (`runs/release-1.5.sha256`).

Other targets: `make engine-final top-final eco1-final` (layouts),
`make handoff-eco1` (the hand-off set of release 1.2, below; `make handoff`
writes release 1.1's), `make eco1-own-checks`, `make eco1-sim-all` (the
patched testbench in both simulators), `make equiv-eco1`,
`make signoff-full-ssd_engine`, `make signoff-full-ssd_top_eco1` and
`make signoff-full-ssd_top` (whole sign-off runs), `make help`.

Required tools, all on the project's machine image: the `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), Verilator, Yosys, OpenROAD (`sta`) and KLayout. The
kit set-up script copies the ASAP7 platform to `/tmp/queanbeyan-ssd-kit`
without the withdrawn `fakeregfile_128x64`, and every flow step uses that
copy.

## Hand-off

The products' sets, those of release 1.6, are written by
`make grade-eco3-handoff GRADE=revb` (revision B with ECO 2 and ECO 3, in
`build/revb/handoff-eco3`) and `make grade-eco3-handoff GRADE=1500mhz` (the
grade with ECO 2 and ECO 3, in `build/1500mhz/handoff-eco3`), the top's files
from the changed database and the engine's as for the grade. The other sets
are records with control-port faults: `make grade-eco2-handoff` writes
release 1.5's tops (case R6), `make grade-revb-handoff` and
`make grade-1500mhz-handoff` the tops before ECO 2 (cases R5 and R6), and
`make handoff-eco1` and `make handoff` release 1.2's and release 1.1's sets
(cases R5 and R6) in `build/handoff/`. Each level has a folder of its own
(`ssd_engine/`, `ssd_top/`) holding these files, shown for the engine:

| File | Contents |
|---|---|
| `ssd_engine.odb` | routed database, as the flow saves it |
| `ssd_engine.gds` | layout (the top's has the engines' GDS merged in) |
| `ssd_engine.v` | final netlist |
| `ssd_engine.lef` | abstract view |
| `ssd_engine_slow.lib`, `ssd_engine_typical.lib`, `ssd_engine_fast.lib` | timing model at each corner |
| `ssd_engine_insertion.txt` | clock insertion delay at each corner |
| `ssd_engine_slow.spef`, `ssd_engine_typical.spef`, `ssd_engine_fast.spef` | parasitics, one extraction named for each corner |
| `ssd_engine_func.sdc`, `ssd_engine_shift.sdc` | constraints of each mode, resolved |

ASAP7 has a single set of extraction rules, so the three SPEF files of a
level are the same extraction. The constraint files in `flow/constraints/`
source a helper of the sign-off machine and place the port budgets at the
mean clock arrival of the built tree, so another team cannot read them as
they are. For the hand-off, each mode is read on the final database and its
extraction at the slow corner and written back out with every port budget
tied to the register clock pin nearest that mean (`-reference_pin`). OpenROAD
refuses the databases' newer schema, so they open only in the layout tool
named in `tools/README.rst`, and other tools take the GDS, the netlist and
the views.

Beside the two folders are the kit set-up script, the runs table
(`runs.csv`), the sign-off figures (`signoff.csv`) once a sign-off run has
recorded them, and `manifest.txt`. The manifest gives the size and SHA-256 of
every file and the commit that the set was built from, marked `-dirty` when
the working tree held uncommitted changes. Every source must exist before
anything is copied, and the manifest is written last, only after the
netlists, LEFs and GDS of the set have passed the withdrawn-shape check. A
folder without a manifest is therefore not a hand-off. Nothing in the set is
committed.

## Known weaknesses

* ECO 3 is made on the tops with ECO 2 only. Release 1.5's tops
  (`ssd_top-revb-eco2`, `ssd_top-1500mhz-eco2`) and every earlier top keep
  the read-data fault of design review case R6 and are kept as records; on
  them a read or counter clear cut by a core reset can return a value that
  is sampled while it changes.
* ECO 3's crossing check reads RTL paths (`u_ctl_regs.core_rdata` and the
  bridge's capture condition), so it is compiled only with
  `READ_DATA_CROSSING` and runs in the project's own RTL simulations
  (`make signoff-eco3-checks`), not in the sign-off command's bench, gate-level
  runs or mutant draw, which run `rdata_resets` with the value check alone.
  No simulation can show a torn value: in a zero-delay run a cut transfer
  always returns a whole one, and the value check accepts either the value
  from before the reset or the one after it. For the same reason the
  sign-off command's mutant draw leaves `served || core_ack` stuck at 0
  (ECO 3's register never set) alive; `make eco3-sim-mutant` runs
  `rdata_resets` with the check on that mutant, and it fails.
* The proofs cannot show ECO 3's start (ECO 2's top) unequal to the RTL with
  ECO 3: the difference needs a read cut by a core reset in mid-access, and
  the proof ended without a verdict (run eco3-01). The proof's bad input is
  the changed top with the new select held at 1, which is found unequal but
  is a coarser fault than the one that ECO 3 mends.
* ECO 3's register `served` has no reset and is off the scan chains (a spare
  flop on revision B, a plain flop on the grade). It settles once the request
  has been seen low, which the control reset brings about at power-up; the
  four-state reset run passes on the RTL with ECO 3.
* ECO 3's generator makes `clear_resets` again: its clear that landed before
  a core reset and is done again after it now returns either its first
  landing's count or the repeat's 0, where the case before ECO 3 wanted 0.
* ECO 3's `rdata_resets` covers every core cycle from the access to past the
  capture at 14 reset lengths; reset lengths 5 to 11, 13 to 17 and 28 to 43
  cycles are left out to keep the run short (3 s).
* The spare check is not run on revision B's tops with ECO 2 or ECO 3, whose
  c11 spares are now wired; the changes' own sessions and the frozen check
  stand for it.
* ECO 2 is made on revision B's and on the grade's tops only. Release 1.2's
  top (`ssd_top-eco1`) and release 1.1's (`ssd_top`) keep the control-port
  fault of design review case R5 and are kept as records; a master on them
  can lose a request after a core reset that cuts a transfer.
* ECO 2's run `ack_resets` does not read back the register of the write
  that a reset cuts, since that write may land, land twice or be cleared by
  the reset; it reads back the next request's write. It sits in the extra
  bench that the sign-off command uses for coverage and mutants, and it is
  run on the RTL by the project's own simulations; it was not run on the
  final netlists.
* The reference model's control side already held its acknowledge until the
  request fell, so the model and the generator were not changed for ECO 2
  and no fault of the model's own list stands for the old behaviour; the
  run's bad input is the RTL before ECO 2 (`make eco2-sim-unmended`).
* The grade's ECO 2 removes two filler cells and moves one to make room for
  its two new cells; the frozen check holds every other cell in place.
* Two mutants of the control side survive the sign-off command's draws of
  the ECO 2 and ECO 3 configurations (runs release-1.5 and release-1.6-02;
  the draws pass at 86.7% of all and 90% in control logic), since that
  bench cannot show them: `cfg_rst_n` stuck at 1 in `ctl_ack`'s own reset,
  which makes `ctl_ack` fall one `cfg_clk` edge late in a control reset, and
  `take` stuck at 1 as the load condition of `access_address`, which lets
  the copy follow `ctl_addr` while the control side is busy (the bench
  changes a request's fields only as it raises the next request). Their
  better test is `make eco3-sim-bridge` (run bridge-01,
  `runs/bridge-01.rst`): two testbench checks of `tests/bridge/bench.patch`,
  applied to a copy, that `ctl_ack` is 0 while the control side is in reset
  and that the copies hold while it is busy, with a master that changes
  `ctl_write`, `ctl_addr` and `ctl_wdata` as soon as it has seen `ctl_ack`.
  ECO 3's runs and `cfg_reset` pass with them on the RTL with ECO 3 at
  714 ps and 666 ps, and `cfg_reset` fails on the first mutant and
  `rdata_resets` on the second. The checks read RTL paths, so they run only
  in the project's own RTL simulations (in Verilator only), not in
  the sign-off command's bench, whose draw still counts both mutants as
  survivors. `make signoff` runs them since the commit after release 1.6;
  run release-1.6-02 did not.

* Revision B's worked change 1 (design plan, section Spare cells) is traced
  cell by cell through the netlist but was not made, simulated, proved or
  timed; its longest new wire (about 280 um) is timed only when a fix is
  made. Worked change 2 was made in metal only as a trial (run
  revb-change2-01), which found that the plan's first mapping misses setup
  by 143.9 ps at SS: a mapping that closes changes the compare's first
  stage instead and takes 4 of the cluster's 48 spares, so the 16 XOR2 that
  the first mapping set in each engine cluster are not needed for this
  change. The trial was timed by the flow's extraction and proved, but the
  sign-off command was not run on it, and it was not simulated.
* The spare flops are left free of `dont_touch`, because the clock tree
  builder is known to stop on a `dont_touch` flop; whether it does so for a
  flop with a tied clock was not tried. The spare check shows that no step
  moved, resized or removed one.
* The spare check takes every cell that is not a spare, a filler, a decap,
  a tap or a macro as logic, by name. It does not look at the spares'
  supply connections, which the sign-off command's grid and LVS checks
  cover.
* A fix's flip-flops stay off the scan chains, and the set pins of the
  flip-flops with reset make a fix's reset asynchronous, which adds recovery
  and removal checks on the core reset.
* The 1.5 GHz grade runs at 666 ps, not 667 ps, because its cases cannot be
  made at 667 ps; the configurations bind the period to at most 0.667 ns.
  Its top's setup slack is small (+3.1 ps at SS), and the repair on the
  routed wires stops 5.6 ps short of its own margin.
* The grade's drop with the SRAMs at 1.5 GHz is an estimate: the sign-off
  command takes the SRAMs' power from the limits, which is the 1.4 GHz
  figure, and the documents scale it (constraints document, section Speed
  grades).
* The grade's top keeps a clock skew of 47.8 ps.
* Four of the grade's cases are re-timed at 666 ps (`tests/cases-1500mhz`);
  at 714 ps, `both_resets` still has a first-cycle source that shares a
  bucket with the traffic, which the generator's own check shows harmless,
  and one `watch_sweep` source's merge raises no alert at either period
  (design review, G8 and G9).
* The grade's routed-database repair times the functional constraints
  again after the shift pass but does not time the shift mode after that
  third pass; the sign-off command's slack check covers both modes.
* The grade's pins and the top's RTL come from release 1.2's build (its
  final DEFs and ECO 1's patched copy), so the grade cannot be built
  without building those first.
* The grade's ECO trims an engine's clock on its mean insertion over all
  of the engine's registers, while flat timing measures its port flops
  (3 ps earlier at SS); the trim's 24 ps target keeps 6 ps of the 30 ps
  allowance for that and for the difference between the ECO's extraction
  and the sign-off command's.

* ECO 1: the counter runs that need a counter near 0xFFFFFFFF
  (`counter_stop`) force the count and run only by make on the RTL, because
  the sign-off command's bench holds at most twelve runs and cannot force a
  register of its flattened copy; the three mutants that survive the
  command's draw show only there, and `counter_stop` catches each of them
  in both simulators (run eco1-mutants-01). The new
  runs sit in an extra bench that the command uses for coverage and mutants
  only. A clear cut by a control reset is run at one phase only.
* ECO 1 keeps the start's instance names, so the counter bits carry the name
  of an enabled flop; the proofs pair them with the patched netlist's names by
  the ECO's own list. The ECO's matching of nets by simulation proves nothing
  by itself; the equivalence checks do.
* ECO 1's mutant draw leaves out the modules that the ECO did not change,
  with their reasons; release 1.1's draw covered them.

* The top's drop analysis treats each engine as one node joined to the
  centres of its pin pieces, with the engine's whole power on it. The
  engine's own analysis covers the drop inside it, and the two are added
  against the 3% in all (2.1% at worst).
* The engine's supply pin pieces line up with the top's M7 mesh only at the
  engine column's place in this top. The top's flow checks that after its
  grid, and another placement needs the engine's layout rebuilt.
* The top's clock skew is 47 ps against the engine's 32 ps: the tree's
  north and south halves differ by about 12 ps and gated registers come
  about 7 ps after ungated ones.
* The top's clock balance to the engines is set twice: on estimated wires
  after the tree and on the extracted wires in the ECO. The two corners pull
  apart (engines a little late at FF when balanced at SS), and the 30 ps
  allowance is checked only by flat timing of the die.
* The top's east strip runs at 90% of its rows after routing, so hold cells
  find little room; the engine holds its report outputs for that reason.
* `scan_en` is timed in `shift` only; no capture mode is specified, so its
  fall before a functional capture is not timed.
* The top's Liberty view carries ordinary setup and hold arcs on the two
  reset pins, because the timing model drops the SDC's maximum-delay
  exceptions; integration must treat them as asynchronous.
* The engine's GDS is rewritten with a new time stamp whenever its final
  stage runs, although its database, DEF and views come out the same byte
  for byte; the top's levels check wants the engine's whole run on the same
  GDS, so the engine's run is repeated after such a rebuild.
* Mutant survivors: a reset that the 4-cycle reset flushes anyway, bit 26 of
  the alert counter, a clock gate's test enable stuck open, and data
  registers that load while their valid bit is 0; no output can show them.
