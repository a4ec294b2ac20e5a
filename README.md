# Vaquita-DSU

Vaquita-DSU is the shared vector floating-point divide and square-root unit of
a four-core server cluster. It takes binary64, binary32 and binary16 divides
and square roots from four cores, computes them on twelve tiles of four
radix-4 recurrence engines each, and returns every core's results in order
through a reorder SRAM for that core. Results are bit-exact IEEE 754 in the
five RISC-V rounding modes. It is built in the ASAP7 PDK for 900 MHz at the
slow corner, and in a second speed grade for 1 GHz.

![The routed top of release 1.5: twelve tiles in two rows, the control column with its four SRAMs in the middle, and the clock trunk along the row channel](doc/images/vaquita_dsu_routed.png)

The design is described in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), its integration in
[doc/integration.rst](doc/integration.rst), the review of its plan in
[doc/design_review.rst](doc/design_review.rst), and its releases in
[doc/release.rst](doc/release.rst).

## Status: release 1.5

Release 1.5 is commit `ac62a78`. Each line is a tile and a top. The 900
MHz line implements release 1.2's function (`TILE_BUSY`), and the 1 GHz grade
adds release 1.4's `SINGLE_ISSUE` (bit 16 of `ISSUE_SHARE`). Release 1.5
mends three faults of the top's RTL in both lines: the tile choice at four
engines, the last turn of a scheduler round, and settings written during a
core-domain reset ([doc/design_review.rst](doc/design_review.rst), rows F1 to
F3, and [runs/2026-12-23-top-fixes.rst](runs/2026-12-23-top-fixes.rst)).
`rtl/` and `tb/` stay as frozen, and every change since is a patch in `eco/`,
which make applies to a copy under `build/`. Both tops are built again from
synthesis on their patched copies, and hand off in `build/handoff/vaquita_dsu/`
and `build/1ghz/handoff/vaquita_dsu/`. Each line's tile is its release's byte
for byte, which `make check-release-sums` checks against
`signoff/release_1.2.sha256` and `signoff/release_1.3_1ghz.sha256`.

**Both lines are signed off from a clean build.** One `make signoff
THREADS=8 SIGNOFF_CORES=14` from a fresh clone of `ac62a78`, with the locked
copy in place, `build/` linked to an empty folder and the machine to itself,
found each line's tile equal to its release's sums and ended `SIGNOFF PASS`
at all four configurations (the tile and the top of each line) with the
release bars, the lock and record checks passing in each. Every own check
passed, and [signoff/pending](signoff/pending) is empty. The run took
91 minutes (run "clean sign-off 7",
[runs/2026-12-23-clean-signoff-1.5.rst](runs/2026-12-23-clean-signoff-1.5.rst)),
and both tops' finish DEF and GDS were byte-identical to the development
build of run "1.5 record". The commits after `ac62a78` change only documents,
run records and the pictures. The figures below come from the clean run.

| Target | Limit | 900 MHz line | 1 GHz grade |
|---|---|---|---|
| core clock, every corner and mode | 1.111 ns; 1.000 ns | tile +80.9 ps setup (SS), +9.2 ps hold (FF); top +116.6 ps, +11.1 ps | tile +38.1 ps, +9.3 ps; top +60.5 ps, +11.0 ps |
| flat timing across the hierarchy | no negative slack | +80.9 ps setup (inside a tile), +4.9 ps hold (`req1_data[0]` at FF) | +38.1 ps setup (inside a tile), +5.9 ps hold (`scan_in[2]` into a tile at FF) |
| binary64 latency, no contention | 44 cycles | 42 cycles | 42 cycles |
| sustained binary64 results a cycle, four and three cores | 1.6 | 1.655, 1.654 | 1.655, 1.654 |
| binary64 results a cycle with `SINGLE_ISSUE` at 1 | 0.95 to 1.0 | (no field) | 1.000 |
| tile utilization | 54% | 54.7% routed | 54.9% |
| channels between partitions | 10 um | 8.62 um | 8.62 um |
| SLVT share of cells, tile and top | 32% | 6.0%, 0.9% | 1.1%, 2.9% |
| static IR drop, tile (VDD, VSS) | 1.0% | 0.26%, 0.28% | 0.39%, 0.32% |
| static IR drop, top (VDD, VSS) | 2.0% | 1.17%, 1.76% | 1.37%, 1.89% |
| static IR drop, tile plus top (VDD, VSS) | 3% a rail | 1.42%, 2.04% | 1.76%, 2.21% |
| operand file share of tile cell area, and its timing exceptions | 35%, none | 25.6%, none | 25.5%, none |
| tile cells after synthesis | 34,400 (planned 17,200; estimate 26,000) | 17,151 (`ENGINES` = 4) | 17,221 |
| top's own cells after synthesis | 60,000 (planned 30,000; estimate 15,000) | 29,909 | 29,771 |
| tile and top die area | 6,010 um2, 102,200 um2 | 6,009.3 um2 (79.488 x 75.6 um), 102,195.3 um2 (639.36 x 159.84 um) | the same |
| mutants caught, all and control | 85%, 70% | tile 28 of 30, 16 of 20; top 27 of 30, 18 of 20 | tile 29 of 30, 16 of 20; top 27 of 30, 18 of 20 |
| line and branch coverage | 90% | tile 100%, 100%; top 99.75%, 99.69% | tile 100%, 100%; top 99.75%, 99.69% |
| DRC beyond a stock block's rules | none | none, on the windows that sign-off drew (36 of 64 in the tile, 205 of 1,024 at the top) | the same |
| workload power at TT, block | | 116.5 mW | 132.5 mW |
| spare cells in the top | | none | 422 in 51 groups, 14 of them flops, none used |

Known limits, each stated in [doc/release.rst](doc/release.rst) or
[doc/integration.rst](doc/integration.rst):

- The reorder SRAM is the kit's `fakeregfile_128x64`, whose timing view is
  typical only and whose layout is empty. Paths through it are estimates, and
  its layout must be supplied before the GDS can be manufactured. Power and
  IR drop rest on the workload's activity without cell delays and are
  estimates too.
- Sign-off's antenna check reports N/A, because the kit's LEFs carry no
  antenna rules, and its DRC ran on the windows that it drew. No tool here
  measures crosstalk, and the top's nets that cross the tiles are not
  buffered against it.
- Sign-off times no change of `scan_en` at any period, because both modes
  hold it by case analysis. Only the flows time it. The chip must switch it
  with the clocks at the shift period or stopped.
- One core alone at one request a cycle keeps the 44-cycle bound only with
  computed elements, and the sustained rate holds for two or more cores at
  equal shares ([doc/interface.rst](doc/interface.rst)).
- The west-edge pins (register port, clocks, resets, scan) are placed by the
  pin placer within the row channel's window, so their order follows the
  netlist. They moved in release 1.5, whose LEF the chip must take. The core
  ports' pins are placed by name and did not move.
- The grade's top VSS drop is 1.89% of its 2.0%, and the grade's capped power
  (`SINGLE_ISSUE` at 1) was not measured again for release 1.5.
- Mutants that survive: six in the 900 MHz tile, five in the grade's tile
  and five in each top, each one that
  [runs/2026-12-20-mutants.rst](runs/2026-12-20-mutants.rst) argues changes
  no port output or only a free order. That reasoning is backed by
  simulation, not by proof. The output-queue checker runs in `make top-bench`
  and in the proof, not in the sign-off bench, which may not reach inside the
  design. The floorplan check does not catch overlapping macros, which
  sign-off's placement check does.
- A write in the first few `cfg_clk` cycles of a core reset is not aimed at
  by any bench run.

## Earlier releases

Release 1.0 is commit `170879d`, 1.1 `59e6163`, 1.2 `2ffdb92`, 1.3 `41b63c7`
and 1.4 `0fe7897`, each signed off from a clean build, and
[doc/release.rst](doc/release.rst) gives what each changed and its figures.
Releases 1.2 and 1.4 changed the routed tops by ECO. Their scripts stay in
the tree but outside the build and CI: `eco/eco.mk`, `eco/bench.mk`,
`eco/single_issue.mk`, `flow/eco/`, `signoff/vaquita_dsu_eco.toml`,
`signoff/vaquita_dsu_1ghz_eco.toml` and their design files. They run at
commit `4dc0e02`, where the Makefile still includes them. Their patches
(`eco/rtl.patch`, `eco/tb.patch`, `eco/single_issue/`) are part of the
build.

## Building and testing

The Makefile finds the ASAP7 platform through `FLOW_HOME`, the `flow` folder of
OpenROAD-flow-scripts, which must be set in the environment. From a checkout,

    make handoff-tile handoff-top THREADS=4

builds the 900 MHz line's tile and top to GDS and writes their hand-off views
into `build/handoff/dsu_tile/` and `build/handoff/vaquita_dsu/`, and
`make grade-handoff-tile grade-handoff-top` does the same for the 1 GHz grade
in `build/1ghz/handoff/` (about seven minutes a line on four threads). Then

    make signoff THREADS=8 SIGNOFF_CORES=12

does all of that from a clean build folder, checks each line's tile against
its release's sums, runs the whole sign-off of the four configurations (each
line's tile, then its top) and the own checks of each line. It took
91 minutes in run "clean sign-off 7".

The test command, which CI runs, is

    scripts/ci

It makes the patched copies, then runs the digit-selection and output-queue
proofs, the function checks of the sign-off command (lock, design and bench
for all four configurations, with mutants and coverage for both tops and the
900 MHz tile), each line's tile flow from synthesis through global placement,
the equivalence check of that netlist against the RTL, the floorplan and scan
check, and the early sign-off of both levels of both lines. Steps that don't
depend on each other run side by side, each on a fixed number of cores within
`nproc`. It ends with a line `N passed, N failed` and the wall time. On a
fresh clone of `e90ab33`, beside a whole sign-off run on 12 of the 15 cores,
its 19 steps passed in 21 min 27 s (run "CI, release 1.5"). The commits
since then change only documents, run records and pictures.

Other targets of the Makefile:

| Target | What it does |
|---|---|
| `make place-tile`, `make place-top` | each level from synthesis to placement |
| `make abstract-tile` | the routed tile's LEF and Liberty views for the top |
| `make model-check` | the reference model against the host's floating point |
| `make top-sources`, `make top-bench` | the top's patched copy of the RTL, bench and model in `build/vaquita_dsu/top_src/`, and every run of its bench |
| `make bench` | every run of the released bench on `rtl/` and `tb/` as frozen |
| `make equiv-tile`, `make equiv-top`, `make equiv-top-final` | the layout netlist against the RTL it was synthesized from |
| `make finish-tile handoff-tile`, `make finish-top handoff-top` | each level to GDS, and its hand-off views in `build/handoff/` (GDS, LEF, Liberty, netlist, SPEF, SDC by mode, scan chains), read back together |
| `make tile-ir-sources`, `make top-ir-sources` | the IR feed points of each level's sign-off, from the finished tile and the top's settings |
| `make reorder-proof` | the proof of the reorder buffer's output-queue bound |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure |
| `make count-top-buffers` | the cells that the top's stages added, by stage, kind and net group, and its hold buffers by endpoint |
| `make check-release-sums` | each line's tile against its release's SHA-256 sums |
| `make grade-TARGET` | any target above for the 1 GHz grade, in `build/1ghz/` (for example `make grade-top-bench`, `make grade-own-checks-1ghz`, `make grade-spare-table`) |
| `make signoff` | both lines from a clean checkout to GDS, the tiles' sums, the whole sign-off of all four configurations with the release bars, the own checks and the count of the top's added cells |

`THREADS` (default 4) pins the thread count of every run. Results go to
`build/`, which may be a link to a folder elsewhere.

## Tools

The project needs the sign-off command `signoff`, Verilator, OpenROAD, KLayout,
Yosys with SymbiYosys and Yices (for the proof), Python 3, Tcl and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The programs that synthesize, place, simulate and check
equivalence, and which step each one runs, are listed in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels as frozen, one module a file |
| `tb/` | the self-checking testbench as frozen, and the simulation models of the SRAM and clock-gate cells |
| `eco/` | the patches over `rtl/` and `tb/` of releases 1.2, 1.4 and 1.5, the rules that apply them, and the earlier ECOs' make files |
| `model/` | the reference model, its host cross-check and the digit-selection proof |
| `constraints/` | SDC by level, line and mode |
| `flow/` | the layout scripts, one a stage and level, with their settings |
| `tools/` | what names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks and helpers |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the tiles' release sums |
| `runs/` | the table of runs and their records |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `tests/` | the scan shift and reset benches, the output-queue proof, and in `tests/cases/` the test inputs that the project writes |
