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
SRAMs in the watch table.

![Engine layout, routed (run engine-route-01): banks in black, cells and M1 to M4](doc/engine_layout.png)

The engine, 319 x 66 um: intake and hashes at the west end, four row slices of eight banks, gather and verdict at the east end. The picture is made by `make picture-engine`.

**The design is not signed off.** Both levels are synthesized and placed at
1.4 GHz; the engine is also routed with no router violation, and passes the
sign-off command's placement, grid, routing, slack, clocks and electrical
checks. The sign-off
command has not yet passed at either level; every open item is listed in
`signoff/pending`.

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| Setup, `core_clk` | 714 ps at SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | engine routed +38.4 ps (sign-off's slack check, extracted); top placed +20.3 ps (flow's estimate) | engine-route-01, top-place-09 |
| Hold | SS and FF, 8 ps uncertainty | engine routed +9.1 ps at FF (sign-off's slack check) | engine-route-01 |
| Clock skew | sign-off's port window | engine 23.7 ps, port skew 6.2 ps | engine-route-01 |
| Descriptor to verdict | at most 16 cycles, same at every port | 16 at every port | testbench run `workload` |
| Throughput | one descriptor a cycle at every port | 1000 verdicts per 1000 cycles at the slowest port | testbench run `workload` |
| Forwarding, same bucket | one cycle | distances 1 to 4 match the model on every row | testbench run `bursts` |
| Vt mix | SLVT at most 32% of cells | engine 11.2% after placement | engine-place-03 |
| Utilization | engine 62%, top 64% at the start | engine 63% placed; top 64.2% over its rows at the start | engine-place-03, top-outline |
| Channels | at most 10 um | 5.44 um | top-outline |
| Die | about 1.3:1 | 370.1 x 288.6 um (1.28:1) | top-place-09 |
| Static IR drop | 3% per rail (1% engine, 2% top) | not measured yet | |
| Cells | 62,000 an engine, 27,000 top | 28,975 an engine (ROWS = 4, the largest allowed), about 30,000 in the top's own logic | engine-synth, top-synth-01 |

Figures come from the runs named, recorded in `runs/`. The SRAMs' Liberty is
typical-only, so every figure that rests on it is an estimate.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` simulation models of the SRAMs and the clock gate cell |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `model/` | the bit-exact reference model and the case generator |
| `flow/` | kit set-up, constraints, floorplan, grid, clock and scan scripts of each level, the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the plan (specification), the interface specification, constraints, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It sets up the kit, runs the model's unit tests and the self-tests of the
project's checks, runs the sign-off command's lock, design and bench checks
at both levels, lays out both levels at full size as far as the flow goes,
runs the sign-off command's early checks and layout checks on them, proves
each level's last netlist equal to the RTL, and checks every netlist, LEF
list and GDS for the withdrawn 128x64 shape. It ends with a line
`N passed, N failed`.

`make help` lists the other targets. `make signoff` rebuilds every level and
runs the whole sign-off.

Required tools, all on the project's machine image: the `signoff` command
(the project's sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), Verilator, Yosys, OpenROAD and KLayout. The kit
set-up script copies the ASAP7 platform to `/tmp/queanbeyan-ssd-kit` without
the withdrawn `fakeregfile_128x64`, and every flow step uses that copy.
