# Queanbeyan-SSD

Queanbeyan-SSD is the four-port superspreader detector of a 3.2 Tb/s network
security monitor. It finds sources that contact unusually many destinations
on four 800GbE ports. Each port has its own engine, a hardened partition
(`ssd_engine`) that takes one descriptor every cycle of its 1.4 GHz clock
and returns a verdict (the source's smallest row estimate and an
over-threshold flag) exactly 16 cycles later. Flagged sources go to a
512-entry watch table in the top level (`ssd_top`), which merges them across
ports and issues alerts. The design is built on ASAP7 with two-port 64x64
SRAMs for every sketch bank (128 in the four engines) and four single-port
SRAMs in the watch table, 132 in all.

![Engine layout, routed: banks in black, cells and M1 to M4](doc/engine_layout.png)

The engine, 319 x 66 um: intake and hashes at the west end, four row slices
of eight banks, gather and verdict at the east end (`make picture-engine`).

**The design is not signed off.** Both levels are synthesized, placed,
clock-tree built and routed at 1.4 GHz with no router violation, and GDS is
written for both. Whole runs of the sign-off command have been made at both
levels, and what failed in them was mended: the engine now passes every
check when run alone on its final layout. The top, rebuilt on the final
engine, misses setup by 27.7 ps at SS and hold by 13.9 ps at FF inside the
watch table, and the VSS drop by 0.03 points (top-route-05). Whole runs on the final layouts, recorded,
are still to be made. The open items are listed in
`signoff/pending`. The RTL is frozen (doc/plan.rst, RTL freeze).

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| Setup, `core_clk` | 714 ps at SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | engine +27.0 ps; top +10.2 ps on the earlier engine, -27.7 ps on the final one (3 watch-table endpoints, open); sign-off's slack check on extracted parasitics | engine-route-04, top-route-04, top-route-05 |
| Hold | SS and FF, 8 ps uncertainty | engine +5.7 ps; top +12.2 ps on the earlier engine, -13.9 ps at FF on the final one (66 watch-table endpoints, open) | engine-route-04, top-route-04, top-route-05 |
| Flat timing of the die | no negative slack | func SS setup +33.3 ps, FF hold +7.1 ps | flat-01 (on top-route-03) |
| Descriptor to verdict | at most 16 cycles, same at every port | 16 at every port | testbench run `workload` |
| Throughput | one descriptor a cycle at every port | 1000 verdicts per 1000 cycles at the slowest port | testbench run `workload` |
| Same-bucket forwarding | one cycle | distances 1 to 4 match the model on every row | testbench run `bursts` |
| Static IR drop | 3% per rail, 1% engine and 2% top | engine 0.54%; top 1.99% on top-route-04, 2.03% VSS on top-route-05 (open); the top's own power only | engine-route-02, top-route-04, top-route-05 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | both levels pass | engine-route-04, top-route-03 |
| Vt mix | SLVT at most 32% of cells | engine 11.7%, top 6.9% of the final netlists | `make vt-mix` on engine-route-04, top-route-04 |
| Utilization | engine 62%, top 64% at the start | engine 63% placed; top 64.2% over its rows | engine-place-03, top-outline |
| Channels | at most 10 um | 5.44 um | top-outline |
| Die | about 1.3:1 | 370.1 x 288.6 um (1.28:1) | top-outline |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, both levels |
| Mutants | 26 of 30, 14 of 20 in control | engine 28 and 19, top 26 and 19 | sign-off, both levels |
| Cells | 62,000 an engine, 27,000 top | 29,731 an engine (ROWS = 4, the largest allowed), 27,513 in the top's own logic | sign-off size check |

Figures come from the runs named, recorded in `runs/`. The SRAMs' Liberty is
typical-only, so every figure that rests on it is an estimate. The engine
came out at about half the planned cell count with every row built, so the
die holds about 150,000 placed cells rather than the planned 275,000.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` simulation models of the SRAMs and the clock gate cell |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `tests/scan/`, `tests/reset/` | scan shift simulation of every chain, four-state reset simulation |
| `model/` | the bit-exact reference model and the case generator |
| `flow/` | kit set-up, constraints, floorplan, grid, clock and scan scripts of each level, the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the plan (specification), the interface specification, constraints, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It sets up the kit, runs the model's unit tests, the reset simulation and
the self-tests of the project's checks, runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, lays out both
levels at full size through detailed routing, runs the sign-off command's
early checks and layout checks (placement, macros, grid, routing, slack) on
them, holds them to the floorplan and scan targets, proves each level's last
netlist equal to the RTL, shifts a pattern through every scan chain of each
level and of the whole die, and checks every netlist, LEF list and GDS for
the withdrawn 128x64 shape. It ends with a line `N passed, N failed`, in
about 25 minutes on 8 cores.

Other targets: `make engine-final top-final` (layouts), `make handoff` (the
hand-off set, below), `make flat-timing`, `make signoff-full-ssd_engine` and
`make signoff-full-ssd_top` (whole sign-off runs), `make help`.

Required tools, all on the project's machine image: the `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), Verilator, Yosys, OpenROAD (`sta`) and KLayout. The
kit set-up script copies the ASAP7 platform to `/tmp/queanbeyan-ssd-kit`
without the withdrawn `fakeregfile_128x64`, and every flow step uses that
copy.

## Hand-off

`make handoff` builds both levels as far as needed and writes the set for
chip integration to `build/handoff/`. Each level has a folder of its own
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

* The engine's registers are clocked about 36 ps ahead of the top's after
  routing (top-route-03), more than the 30 ps allowed for in the engine's
  port budgets; flat timing still passes.
* The top's drop figure counts the top's own power. Once the engine has a
  whole run of its own, the command takes each engine's power as one point
  at its centre, which a real grid does not see.
* `scan_en` is held constant in both modes, so its own transition into the
  scan flops and clock gates is timed nowhere (no capture mode is specified).
* The top's Liberty view carries ordinary setup and hold arcs on the two
  reset pins, because the timing model drops the SDC's maximum-delay
  exceptions; integration must treat them as asynchronous.
* Mutant survivors: a reset that the 4-cycle reset flushes anyway, bit 26 of
  the alert counter, a clock gate's test enable stuck open, and data
  registers that load while their valid bit is 0; no output can show them.
