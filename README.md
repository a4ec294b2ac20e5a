# Vaquita-DSU

Vaquita-DSU is the shared vector floating-point divide and square-root unit of
a four-core server cluster. It takes binary64, binary32 and binary16 divides
and square roots from four cores, computes them on twelve tiles of four
radix-4 recurrence engines each, and returns every core's results in order
through a reorder SRAM for that core. Results are bit-exact IEEE 754 in the
five RISC-V rounding modes. It is built in the ASAP7 PDK for 900 MHz at the
slow corner.

![The placed top: twelve tiles in two rows, the control column with four SRAMs in the middle](doc/images/vaquita_dsu_placed.png)

The design is described in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review of its plan
in [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are placed on their designed floorplans, with scan flops, and
meet 1.111 ns at the slow corner on placement estimates. Clock trees, routing,
GDS and the sign-off run are not done yet, so nothing is signed off. The
figures below come from commit `f67b9e7` and the runs listed in
[runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, slow corner | 1.111 ns | tile +43.2 ps, top +21.9 ps worst setup slack after placement | runs "tile final", "top final" |
| binary64 latency, no contention | 44 cycles | 42 cycles | bench `+test=latency` |
| sustained binary64 results a cycle | 0.4 x `ENGINES` = 1.6 | 1.655 | bench `+test=workload` |
| tile utilization | 54% | 49.7% placed, 54.6% with 10% for tree and hold | run "tile final" |
| channels between partitions | 10 um | 8.64 um | `make check-floorplan-top` |
| SLVT share of cells | 32% | tile 6.0%, top 5.5% | runs "tile final", "top final" |
| static IR drop, tile plus top | 3% a rail | not measured | |
| operand file share of tile cell area | 35% | 28.4% after synthesis | run "engines" |
| timing exceptions on operand-file paths | none | the tile's SDC has no exception | `constraints/dsu_tile.sdc` |
| tile cells | 26,000 planned | 17,151 after synthesis (`ENGINES` = 4) | run "engines" |
| top's own cells | 24,000 planned | 29,731 after synthesis | runs/cells-by-unit.rst |

Open items are listed in [signoff/pending](signoff/pending).

## Building and testing

The test command, which CI runs, is

    scripts/ci

It runs the digit-selection proof, the function checks of the sign-off command
at both levels (lock, design, bench and mutants), the tile's flow from
synthesis through global placement, the equivalence check of that netlist
against the RTL, the floorplan and scan check, and the early sign-off of both
levels. It ends with a line `N passed, N failed`.

Other targets of the Makefile:

| Target | What it does |
|---|---|
| `make place-tile abstract-tile` | the tile from synthesis to placement, and its LEF and Liberty views |
| `make place-top` | the top from synthesis to placement, against the tile's views |
| `make model-check` | the reference model against the host's floating point |
| `make bench` | every testbench run in Verilator |
| `make equiv-tile`, `make equiv-top` | the layout netlist against the RTL |

`THREADS` (default 4) pins the thread count of every run. Results go to
`build/`, which may be a link to a folder elsewhere.

## Tools

The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout,
Python 3, Tcl and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The programs that synthesize, place, simulate and check
equivalence, and which step each one runs, are listed in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the self-checking testbench and the simulation models of the SRAM and clock-gate cells |
| `model/` | the reference model, its host cross-check and the digit-selection proof |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one a stage and level, with their settings |
| `tools/` | what names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks and helpers |
| `signoff/`, `designs/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and their records |
| `doc/` | specification, interface, design review |
| `tests/cases/` | test inputs that the project writes |
