# Vaquita-DSU

Vaquita-DSU is the shared vector floating-point divide and square-root unit of
a four-core server cluster. It takes binary64, binary32 and binary16 divides
and square roots from four cores, computes them on twelve tiles of four
radix-4 recurrence engines each, and returns every core's results in order
through a reorder SRAM for that core. Results are bit-exact IEEE 754 in the
five RISC-V rounding modes. It is built in the ASAP7 PDK for 900 MHz at the
slow corner, and in a second speed grade for 1 GHz.

![The routed top of release 1.2: twelve tiles in two rows, the control column with its four SRAMs in the middle, and the clock trunk along the row channel](doc/images/vaquita_dsu_routed.png)

The design is described in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), its integration in
[doc/integration.rst](doc/integration.rst), the review of its plan in
[doc/design_review.rst](doc/design_review.rst), and its releases in
[doc/release.rst](doc/release.rst).

## Release 1.4: single issue on the 1 GHz grade

Release 1.4 is commit `0fe7897`. It adds `SINGLE_ISSUE`, bit 16 of
`ISSUE_SHARE`, to the 1 GHz grade: at 1 the scheduler issues one element a
cycle at most, which caps the block's rate and power
([doc/interface.rst](doc/interface.rst)). The bit is added to the grade's
routed top of release 1.3 by a metal-only ECO on its spare cells: the RTL
and bench changes are patches in `eco/single_issue/`, and the ECO is a
scripted stage on the rebuilt 1.3 database (`flow/eco/spare_*.tcl`), which
make first holds to `signoff/release_1.3_1ghz.sha256`. It connects 20 spares
and routes the changed nets, with no cell added, removed, moved or resized
([runs/2026-12-22-eco-single-issue.rst](runs/2026-12-22-eco-single-issue.rst),
picture [doc/images/vaquita_dsu_1ghz_eco_nets.png](doc/images/vaquita_dsu_1ghz_eco_nets.png)).
The grade's block is now the ECO'd top, in
`build/1ghz/handoff/vaquita_dsu_single_issue/` (`make
grade-handoff-single-issue`), signed off by `signoff/vaquita_dsu_1ghz_eco.toml`.
The 900 MHz line is release 1.2's and the grade's tile and base top release
1.3's, byte for byte.

**All six configurations are signed off from a clean build.** One `make
signoff` from a fresh clone of `0fe7897`, with the locked copy in place,
`build/` linked to an empty folder and the machine to itself, found the 900
MHz line's 45 files equal to release 1.2's and the grade's 31 equal to
release 1.3's, and ended `SIGNOFF PASS` at all six configurations (the tile,
the base top and the ECO'd top of the 900 MHz line; the grade's tile, top
and ECO'd top) with the release bars, the lock and record checks passing in
each. Every own check passed, and [signoff/pending](signoff/pending) is
empty. The run took 138 minutes (run "clean sign-off 6",
[runs/2026-12-22-clean-signoff-1.4.rst](runs/2026-12-22-clean-signoff-1.4.rst)),
and its grade ECO'd top was byte-identical to the development build's. The
commits after `0fe7897` change only documents and run records. CI
(`.ci/run`, 20 steps) passed on an idle machine from a fresh clone of
`d43f8b0` in 24 min 52 s. The figures below come from the clean run, the
capped power from the development run "ECO single issue".

| Target | Limit or goal | 1 GHz grade top, release 1.3 | 1 GHz grade ECO'd top, release 1.4 |
|---|---|---|---|
| core clock, every corner and mode | 1.000 ns | +61.5 ps setup (SS), +8.2 ps hold (FF) | +60.1 ps setup (SS), +7.6 ps hold (FF) |
| flat timing across the hierarchy | no negative slack | +38.1 ps setup (SS), +9.3 ps hold (FF) | +38.1 ps setup (SS), +9.3 ps hold (FF) |
| cells added, removed, moved, resized by the ECO | 0 each | | 0, 0, 0, 0 (45 nets rerouted) |
| sustained binary64 results a cycle, bit at 0 | 1.6 | 1.655 | 1.655 |
| binary64 results a cycle, bit at 1 | 0.95 to 1.0 | (no field) | 1.000 |
| binary64 latency, no contention | 44 cycles | 42 cycles | 42 cycles |
| static IR drop, top and both levels | 2.0%, 3% | VSS 1.89%, 2.22% | VSS 1.89%, 2.22% |
| SLVT share of the top's cells | 32% | 4.5% | 4.5% |
| workload power at TT, block | | 131.0 mW | 131.0 mW; 127.0 mW with the bit at 1 |
| spare cells left | | 422 | 402 (11 flops) |

The capped power counts each tile at its fixed 6.1 mW from the tile's own
sign-off, so it shows only the top's own saving (19.6 to 15.6 mW); the tiles'
power at the capped rate is not measured. The three spare flops that the ECO
uses stay off the scan chains. `cfg_wdata[16]`, newly read, runs 278 um on M6
and M7 to the register block, with a spare BUFx4 as its port buffer at the
far end (32.9 fF, 144 ps slew at SS). The limits of release 1.3 below still
hold.

## Release 1.3: the 1 GHz grade

Release 1.3 is commit `41b63c7`. It adds a second speed grade: release 1.2's
function, `TILE_BUSY` included, implemented again with `clk` at 1.000 ns at
SS and every other limit as specified. The grade is built by
`make grade-TARGET` into `build/1ghz/`, from the RTL and bench with the
patches of `eco/` applied, its own constraint files
(`constraints/*_1ghz*.sdc`), its own settings (`flow/*/settings_1ghz.tcl`) and
its own sign-off configurations (`signoff/dsu_tile_1ghz.toml`,
`signoff/vaquita_dsu_1ghz.toml`), and hands off in `build/1ghz/handoff/`. The
grade's top has 422 spare cells for metal-only fixes. The 900 MHz line is
release 1.2's byte for byte and still hands off in `build/handoff/` (the
ECO'd top in `build/handoff/vaquita_dsu_eco/`); `make check-release-sums`
checks that against `signoff/release_1.2.sha256`
([runs/2026-12-22-grade-1ghz.rst](runs/2026-12-22-grade-1ghz.rst)).

**Both lines are signed off from a clean build.** One `make signoff` from a
fresh clone of `41b63c7`, with the locked copy in place and `build/` linked
to an empty folder, built both lines, found the 900 MHz line's 45 files equal
to release 1.2's, and ended `SIGNOFF PASS` at all five configurations (the
tile, the base top, the ECO'd top, the grade's tile and the grade's top) with
the release bars, the lock check passing in each. Every own check of each
passed, and [signoff/pending](signoff/pending) is empty. The run took 300
minutes (run "clean sign-off 5",
[runs/2026-12-22-clean-signoff-1.3.rst](runs/2026-12-22-clean-signoff-1.3.rst)).
The commits after `41b63c7` change only documents and run records, which the
sign-off does not read. The grade's figures below come from that run.

| Target | Limit | 1 GHz grade, release 1.3 |
|---|---|---|
| core clock, every corner and mode | 1.000 ns | tile +38.1 ps setup (SS), +9.3 ps hold (FF); top +61.5 ps setup (SS), +8.2 ps hold (FF) |
| flat timing across the hierarchy | no negative slack | +38.1 ps setup (SS), +9.3 ps hold (FF); port paths +62.6 ps, +9.5 ps |
| binary64 latency, no contention | 44 cycles | 42 cycles at 1.000 ns |
| sustained binary64 results a cycle | 1.6 | 1.655 at 1.000 ns |
| tile utilization | 54% | 54.9% after the clock tree |
| SLVT share of cells | 32% | tile 1.1%, top 4.5% |
| static IR drop, tile, top, both | 1.0%, 2.0%, 3% | VDD 0.39%, 1.37%, 1.76%; VSS 0.32%, 1.89%, 2.22% |
| operand file share of tile cell area | 35% | 25.5% |
| spare cells in the top | about 1% | 422 in 51 groups, 14 of them flops, off the scan chains |
| workload power at TT, block | | 131.0 mW |

The grade does not support a change of `scan_en` within a functional cycle:
the top cannot bring it to the far tiles' clock gates in time at 1.000 ns, so
its flows time it from the clock edge, and sign-off times it only at the
10 ns shift period, as for the 900 MHz line. The grade's worst port path
(`res2_ready` into the reorder buffer's output words) still carries hold
buffers that its clock skew at FF asks for. The top's VSS drop is 1.89% of its
2.0%. While the grade was built, the finished top's equivalence check found
that the clock tree script could hang an SRAM's clock on a gated leaf; the
script now takes only free `clk` leaves, and the 900 MHz line, whose SRAMs
were on free leaves, is unchanged.

## Release 1.2

Release 1.2 is commit `2ffdb92`. It adds one read-only register, `TILE_BUSY`
at `0x10`, which shows the tiles that still hold elements, so that software
can drain a tile that it has disabled ([doc/interface.rst](doc/interface.rst)).
It is added by a functional ECO on the routed top of release 1.1: the RTL and
bench changes are patches in `eco/`, which make applies to copies, and the
ECO is a scripted stage on the finished 1.1 database (`flow/eco/`), with its
own sign-off configuration, `signoff/vaquita_dsu_eco.toml`
([runs/2026-12-21-eco-tile-busy.rst](runs/2026-12-21-eco-tile-busy.rst)). The
block handed off is the ECO'd top, in `build/handoff/vaquita_dsu_eco/`.
`rtl/`, `tb/` and the flow of both levels are as released in 1.1.

Release 1.2 was signed off by one `make signoff` from a clean checkout of
`2ffdb92`, with `build/` linked to an empty folder (run "clean sign-off 4",
[runs/2026-12-21-clean-signoff-1.2.rst](runs/2026-12-21-clean-signoff-1.2.rst)).
The tile, the base top and the ECO'd top each ended `SIGNOFF PASS` with the
release bars, every own check passed on the finished tile and on both tops,
and nothing is open: [signoff/pending](signoff/pending) is empty. The lock
check was not applicable in that run's tile and base top sign-off, because
the locked copy was not yet in place when they started, and passed in the
ECO'd top's run and in a lock-only run of each configuration on the same
clone. The run took 182 minutes. The tile's views and the base top's
DEF and GDS are byte-identical to those of a build of release 1.1's commit,
and so is the ECO'd top's LEF. The commits after `2ffdb92` change only
documents, run records and the picture above, which the sign-off does not
read.

The ECO adds 197 cells (36 flops) and removes 17, moves none of the base's,
and leaves the top's slack, power and IR drop as they were.

**The tile, the base top and the ECO'd top are signed off from a clean
build.** The limits are the corrected ones: planned sizes of 17,200 tile cells
and 30,000 top cells, whose ceilings are twice that, 1.6 binary64 results a
cycle, and each level's die area held to its outline at RTL freeze.

Sign-off's antenna check reports N/A at every level, because the kit's
technology LEF and cell LEFs carry no antenna rules, so there is nothing that
it could judge. The reorder SRAM is the kit's `fakeregfile_128x64`, whose
timing view is typical only and whose layout is empty. Paths through it, in
sign-off and in the top's Liberty, are estimates, and its layout must be
supplied before the GDS can be manufactured. Power and IR drop rest on the
workload's activity without cell delays and are estimates. The other known
limits are listed in [doc/release.rst](doc/release.rst) and
[doc/integration.rst](doc/integration.rst).

**RTL freeze.** The RTL in `rtl/` is frozen as of commit `c99cb66`, the last
commit that changed it. Coverage is part of CI from then on. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

Every figure below comes from the clean run of `2ffdb92` (release 1.2) unless
its source names another run. The top's figures are the ECO'd top's, and the
tile's equal release 1.1's, since the tile is byte-identical.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, every corner and mode | 1.111 ns | tile +80.9 ps setup (SS), +9.2 ps hold (FF); top +113.6 ps setup (SS), +11.7 ps hold (FF) | sign-off |
| flat timing across the hierarchy | no negative slack | +80.9 ps setup (SS), +9.2 ps hold (FF), both modes, both inside a tile | `make check-flat-timing`, `make eco-own-checks` |
| binary64 latency, no contention | 44 cycles | 42 cycles | bench `+test=latency` |
| sustained binary64 results a cycle | 1.6 (0.4 a cycle for each of four engines) | 1.655 | bench `+test=workload` |
| tile utilization | 54% | 54.7% routed | `make check-floorplan-tile-final` |
| channels between partitions | 10 um | 8.62 um | `make check-floorplan-top-final` |
| SLVT share of cells | 32% | tile 6.0%, top 2.2% | `make check-slvt-tile`, `make eco-own-checks` |
| static IR drop, tile | 1.0% | VDD 0.25%, VSS 0.28% | sign-off, fed at the top's M6 crossings |
| static IR drop, top | 2.0% | VDD 1.17%, VSS 1.76% | sign-off |
| static IR drop, tile plus top | 3% a rail | VDD 1.42%, VSS 2.04% | `make check-ir-total`, `make eco-own-checks` |
| operand file share of tile cell area | 35% | 25.6% routed | `make check-opfile-area` |
| timing exceptions on operand-file paths | none | none | `make check-opfile-exceptions` |
| tile cells after synthesis | 34,400 (planned 17,200; estimate 26,000) | 17,151 (`ENGINES` = 4) | sign-off, [runs/cells-by-unit.rst](runs/cells-by-unit.rst) |
| top's own cells after synthesis | 60,000 (planned 30,000; estimate 15,000) | 29,964 (29,731 before the ECO) | sign-off, [runs/cells-by-unit.rst](runs/cells-by-unit.rst) |
| tile die area | 6,010 um2 | 6,009.3 um2 (79.488 x 75.6 um) | sign-off |
| top die area | 102,200 um2 | 102,195.3 um2 (639.36 x 159.84 um) | sign-off |
| mutants caught, all and control | 85%, 70% | tile 28 of 30, 16 of 20; top 27 of 30, 18 of 20 | sign-off |
| line and branch coverage | 90% | tile 100%, 100%; top 99.75%, 99.69% | sign-off |
| DRC beyond a stock block's rules | none | none, on the windows that sign-off drew (36 of 64 in the tile, 205 of 1,024 at the top) | sign-off |

The ECO's own goals, in its sign-off configuration, are met (sign-off's
frozen check):

| Goal | Limit | Release 1.2 |
|---|---|---|
| cells added by the ECO | at most 400 | 197 (36 flops, 135 gates, 26 slew buffers) |
| base cells moved | 0 | 0 |
| cells removed, nets rerouted | | 17, 427 |

The planned sizes were corrected from the trial synthesis with `ENGINES` at
the top of its range, as the specification's Size section explains, and the
specification's estimates stand beside them. The scan shift and chain order
check passes through every chain of the finished tile, and of the finished
base and ECO'd tops with their finished tiles, the four-state reset
simulation passes on the RTL, the patched RTL and the netlists (no control
output unknown after reset), and the output queue's bound of the reorder
buffer is proven (`make reorder-proof`).

Known weaknesses: no tool here measures crosstalk, and the top's nets that
cross the tiles are no longer buffered against it
([runs/2026-12-21-top-buffer-recovery.rst](runs/2026-12-21-top-buffer-recovery.rst)).
The floorplan check does not catch overlapping macros,
which sign-off's placement check does
([runs/2026-12-21-own-check-failures.rst](runs/2026-12-21-own-check-failures.rst)).
Six tile mutants (two of the general draw, four of the control draw) and five
top mutants survive. The reasoning in
[runs/2026-12-20-mutants.rst](runs/2026-12-20-mutants.rst) finds no port
output that ten of them change, and one (`dsu_tile_ctrl.sv:101`) changes only
which of two finished entries a tile returns first, which the interface
leaves free. That reasoning is backed by simulation, not by proof. The
output-queue checker runs in `make bench` and in the proof but not in the
sign-off bench, whose design check forbids a bench that reaches inside the
design. The equivalence check of the ECO'd top against the patched RTL
renames one register in its copy of the layout netlist, because the patched
RTL's synthesis named that register's flop otherwise (sign-off's own
equivalence check needs no such map). A change of `scan_en` at the
functional period is timed by the flow only, in the ECO's new cells as in
the rest of the block.

## Release 1.1

Release 1.1 is commit `59e6163`, and its top is the base of release 1.2's
ECO. It was signed off by one `make signoff` from
a clean checkout of that commit, with `build/` linked to an empty folder: both
levels to GDS and their hand-off views, the whole sign-off of the tile and
then of the top, each with the release bars (`signoff run --release`, each
with its own `--out`), the project's own checks and the count of the top's
added cells. Both levels ended `SIGNOFF PASS`, every own check passed, and
nothing is open: [signoff/pending](signoff/pending) is empty. The run took
99 minutes and is recorded in
[runs/2026-12-21-clean-signoff-1.1.rst](runs/2026-12-21-clean-signoff-1.1.rst).

Release 1.1 keeps release 1.0's RTL, tile, die, column, channels, pin windows
and power grid, and recovers area and power at the top: its routed top holds
45% fewer buffers and inverters and 17% less cell area
([runs/2026-12-21-top-buffer-recovery.rst](runs/2026-12-21-top-buffer-recovery.rst)).
Its hand-off SDCs stand alone, and CI runs its steps side by side. Release 1.0
is commit `170879d`, signed off the same way
([runs/2026-12-21-clean-signoff.rst](runs/2026-12-21-clean-signoff.rst)), and
still builds from that commit.

Release 1.1's own goals for the top, set against release 1.0's clean run,
are met (counted by `make count-top-buffers` and by sign-off):

| Goal | Release 1.0 | Goal | Release 1.1 |
|---|---|---|---|
| buffers and inverters in the routed top | 27,764 | at most 18,500 | 15,343 |
| top's routed cell area | 9,506.4 um2 | at most 8,555 um2 | 7,891.8 um2 |
| workload power at TT, block | 117.8 mW | below 117.8 mW | 115.9 mW |
| the top's own share (less tiles and SRAMs) | 19.4 mW | | 17.5 mW |

## Building and testing

The Makefile finds the ASAP7 platform through `FLOW_HOME`, the `flow` folder of
OpenROAD-flow-scripts, which must be set in the environment. From a checkout,

    make handoff-tile handoff-top THREADS=4

builds both levels to GDS and writes their hand-off views into
`build/handoff/dsu_tile/` and `build/handoff/vaquita_dsu/` (about 10 minutes on
four threads), and

    make signoff THREADS=8 SIGNOFF_CORES=8

does the same from a clean build folder, with the ECO'd top of release 1.2
in `build/handoff/vaquita_dsu_eco/` and the 1 GHz grade in
`build/1ghz/handoff/`, checks that the 900 MHz line's outputs are release
1.2's byte for byte (`make check-release-sums`), and then runs the whole
sign-off of the five configurations (the tile, the base top, the ECO'd top,
the grade's tile and the grade's top) and the own checks of each. It took
300 minutes in run "clean sign-off 5".

The test command, which CI runs, is

    scripts/ci

It runs the digit-selection and output-queue proofs, the function checks of the sign-off command
at both levels (lock, design, bench, mutants and coverage), the tile's flow from
synthesis through global placement, the equivalence check of that netlist
against the RTL, the floorplan and scan check, and the early sign-off of both
levels, and the same function checks of the ECO'd top of release 1.2 on the
patched RTL and bench. For the 1 GHz grade it adds the lock, design and
bench checks of both grade configurations (the bench at 1.000 ns), the
grade's tile flow through global placement, and the early sign-off of the
grade's tile and top. Steps that don't depend on each other run side by
side, each on a fixed number of cores within `nproc`, and the test took
17 min 32 s on 15 idle cores. It ends with a line `N passed, N failed` and the wall time.

Other targets of the Makefile:

| Target | What it does |
|---|---|
| `make place-tile`, `make place-top` | each level from synthesis to placement |
| `make abstract-tile` | the routed tile's LEF and Liberty views for the top |
| `make model-check` | the reference model against the host's floating point |
| `make bench` | every testbench run in Verilator |
| `make equiv-tile`, `make equiv-top` | the layout netlist against the RTL |
| `make finish-tile handoff-tile`, `make finish-top handoff-top` | each level to GDS, and its hand-off views in `build/handoff/` (GDS, LEF, Liberty, netlist, SPEF, SDC by mode, scan chains), read back together |
| `make tile-ir-sources`, `make top-ir-sources` | the IR feed points of each level's sign-off, from the finished tile and the top's settings |
| `make reorder-proof` | the proof of the reorder buffer's output-queue bound |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure |
| `make count-top-buffers` | the cells that the top's stages added, by stage, kind and net group, and its hold buffers by endpoint |
| `make eco-sources`, `make eco-bench` | the patched copies of the RTL and bench of release 1.2 in `build/vaquita_dsu/eco_src/`, and every run of the patched bench |
| `make eco-finish handoff-eco` | the ECO of release 1.2 on the finished base top (stages `eco_logic`, `eco_place`, `eco_route`, `eco_finish`), and the ECO'd top's hand-off views in `build/handoff/vaquita_dsu_eco/` |
| `make equiv-eco`, `make eco-own-checks` | the ECO'd top's layout netlist against the patched RTL, and the own checks that read the top, run on the ECO'd top |
| `make eco-paths`, `make eco-picture` | the worst paths through the ECO's cells at SS and FF, and a picture of the column with them highlighted |
| `make grade-TARGET` | any target above for the 1 GHz grade, in `build/1ghz/` (for example `make grade-handoff-tile grade-handoff-top`, `make grade-eco-bench`, `make grade-own-checks-1ghz`, `make grade-spare-table`) |
| `make release-sums`, `make check-release-sums` | the SHA-256 sums of the 900 MHz line's outputs, written once from release 1.2's clean build, and the check of a build against them |
| `make signoff` | both lines from a clean checkout to GDS, the check of the 900 MHz line against release 1.2's sums, the whole sign-off of all five configurations with the release bars, the own checks and the count of the top's added cells |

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
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the self-checking testbench and the simulation models of the SRAM and clock-gate cells |
| `model/` | the reference model, its host cross-check and the digit-selection proof |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one a stage and level, with their settings |
| `tools/` | what names the synthesis, layout, simulation and equivalence programs |
| `scripts/` | the project's own checks and helpers |
| `signoff/`, `designs/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and their records |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `tests/` | the scan shift and reset benches, the output-queue proof, and in `tests/cases/` the test inputs that the project writes |
