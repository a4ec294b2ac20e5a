Vaquita-DSU releases
====================

Vaquita-DSU is the shared divide and square-root unit of the four-core
cluster, hardened in ASAP7 at 900 MHz at the slow corner, and from release
1.3 also at 1 GHz in a second speed grade. Each release below
was signed off by one ``make signoff`` from a clean checkout of its commit, in
which every level ended ``SIGNOFF PASS`` with the release bars and every own
check passed.

Release 1.5
-----------

Release 1.5 is commit ``ac62a78``, signed off by run "clean sign-off 7"
(``runs/2026-12-23-clean-signoff-1.5.rst``). It mends three faults of the top's RTL, in both
lines (*Vaquita-DSU design review*, rows F1 to F3):

- The tile choice's first class asked for six free entries, an idle engine
  only at three engines. At four, a lone core's stream of binary64 divides
  mixed with 0/x took 59 cycles an element against the limit of 44. The
  class is now a tile that holds fewer elements than it has engines.
- A write made while the core domain was in reset could miss the first
  settings that the core domain took, so disabled tiles got work, and in the
  grade ``SINGLE_ISSUE`` was not in force, for about 15 cycles after the
  ports opened. The core side now answers its first transfer after a reset
  without taking it. Release 1.4's known limit for this is gone.
- With three cores at equal shares the round's last turn left the second
  issue port idle, and the block returned 1.501 results a cycle. The second
  pick now opens the next round, and three cores get 1.654.

What changed, and how:

- The RTL and bench changes are patches in ``eco/top_fixes/``, over release
  1.2's patches in the 900 MHz line and over release 1.4's in the grade. The
  latency run ends with the tile-choice stream, the core_reset run with
  settings written during a core reset, and the workload run measures three
  cores as well as four and reports the smaller rate. Each new test fails on
  the released RTL of both lines.
- Both tops are built again from synthesis on their patched copies
  (``eco/sources.mk``), with the flow, floorplan, grid, pins and constraints
  unchanged, instead of by a third ECO. The blocks hand off in
  ``build/handoff/vaquita_dsu/`` and ``build/1ghz/handoff/vaquita_dsu/``.
  The grade's top holds its 422 spare cells again, all unused.
- Each line's tile is its release's, byte for byte, which ``make
  check-release-sums`` checks against the tile's entries of
  ``signoff/release_1.2.sha256`` and ``signoff/release_1.3_1ghz.sha256``.
- ``signoff/vaquita_dsu.toml`` and ``signoff/vaquita_dsu_1ghz.toml`` sign off
  the new tops. The tile configurations read the mended top's copy, so the
  tiles are tested in it. ``make signoff`` runs four configurations.
- The ECO stages, configurations and design files of releases 1.2 and 1.4
  stay in the tree outside the build and CI. They run at commit ``4dc0e02``.

Figures of release 1.5 against the blocks of releases 1.2 and 1.4, each from
its clean run, except the rows for three cores and the lone-core stream,
which this release's bench measured on the released RTL
(``runs/2026-12-23-top-fixes.rst``). The tiles' figures are unchanged.

=============================================  ===========  ==============  ==============  ==============  ==============
Figure                                         Limit        1.2, 900 MHz    1.5, 900 MHz    1.4, 1 GHz      1.5, 1 GHz
=============================================  ===========  ==============  ==============  ==============  ==============
top setup at SS, hold at FF (ps)               no miss      +113.6, +11.7   +116.6, +11.1   +60.1, +7.6     +60.5, +11.0
flat timing setup at SS, hold at FF (ps)       no miss      +80.9, +9.2     +80.9, +4.9     +38.1, +9.3     +38.1, +5.9
binary64 results a cycle, four cores           1.6          1.655           1.655           1.655           1.655
binary64 results a cycle, three cores          1.6          1.501           1.654           1.501           1.654
lone-core divide and 0/x stream, latency       44           59              42              59              42
binary64 latency, no contention                44           42              42              42              42
top's own cells after synthesis                60,000       29,964          29,909          29,715          29,771
top's routed cell area (um2)                                7,916.4         7,832.3         7,850.4         7,938.0
top wire length (um)                                        835,773         824,718         799,798         808,833
static IR drop, top (VDD, VSS)                 2.0%         1.17%, 1.76%    1.17%, 1.76%    1.37%, 1.89%    1.37%, 1.89%
static IR drop, tile plus top (VDD, VSS)       3% a rail    1.42%, 2.04%    1.42%, 2.04%    1.76%, 2.22%    1.76%, 2.21%
SLVT share of the top's cells                  32%          2.2%            0.9%            4.5%            2.9%
workload power at TT, block (mW)                            115.96          116.50          131.03          132.48
spare cells used, left                                                                      20, 402         0, 422
=============================================  ===========  ==============  ==============  ==============  ==============

Known limits: the lists of the earlier releases below still hold, but for
release 1.4's limits on a write during a core reset and on the used spare
flops, which are gone, and for these:

- One core alone at one request a cycle keeps the 44-cycle bound only with
  computed elements. With special operands mixed in, later elements can take
  longer (*Vaquita-DSU interface*, section Latency).
- The sustained rate holds for two or more cores at equal shares. With
  unequal shares a core can be left issuing alone, and the rate can be lower.
- The workload run, whose activity gives power, now includes the three-core
  measurement, so the power figures rest on a longer, mixed window. The
  grade's capped power (``SINGLE_ISSUE`` at 1) was not measured again.
- A write in the first few ``cfg_clk`` cycles of a core reset is not aimed at
  by any run, and the grade's older core_reset loop still judges such a
  write only once ``STATUS`` bit 1 has fallen.

Release 1.4
-----------

Release 1.4 is commit ``0fe7897``, signed off by run "clean sign-off 6"
(``runs/2026-12-22-clean-signoff-1.4.rst``). It adds ``SINGLE_ISSUE``, bit 16
of ``ISSUE_SHARE``, to the 1 GHz grade: with it at 1 the scheduler issues one
element a cycle at most, which caps the block's rate and power (*Vaquita-DSU
interface*, section Register port). The bit is added to the grade's routed
top of release 1.3 by a metal-only ECO on its spare cells, and the grade's
block from now on is the ECO'd top, in
``build/1ghz/handoff/vaquita_dsu_single_issue/``. The grade's tile and base
top are release 1.3's byte for byte, which make checks against
``signoff/release_1.3_1ghz.sha256``, and the 900 MHz line is release 1.2's,
as before.

What changed, and how:

- The RTL and bench changes are patches in ``eco/single_issue/``, applied
  over release 1.2's: the register bit and its read-back, the hold register's
  bit, the core copy, and the hold-off of the scheduler's second pick. The
  bench tests the field, the capped rate (1.000 results a cycle), mode changes
  in mid-traffic both ways, and each reset alone with the bit at 1.
- The ECO (``flow/eco/spare_logic.tcl``, ``flow/eco/spare_route.tcl``, then
  the top's finish) connects 20 spares, 3 of them flops, and routes the
  changed nets incrementally with every cell fixed. No cell is added,
  removed, moved or resized, and the fill stays. Wires change on M1 to M7.
- ``signoff/vaquita_dsu_1ghz_eco.toml`` signs it off with the top's limits,
  the grade's constraint files, a frozen table against the grade's finish
  DEF (base layers, pins, outline, clock tree and the unchanged layers), goals
  of no cell added, removed, moved or resized, and the single-issue rate
  between 0.95 and 1.0.
- The project's equivalence of the ECO'd top pairs the three spare flops with
  their RTL registers by ``eco/single_issue/spare_registers.txt``.
- ``make signoff`` runs six configurations, and CI adds the new
  configuration's function checks with mutants and coverage, and the grade
  tile's equivalence and floorplan check.

Figures of the grade's ECO'd top against release 1.3's grade top, each from
its clean run. The tile's figures are unchanged.

=============================================  ==============  ==============  ==============
Figure                                         Limit or goal   Release 1.3     Release 1.4
=============================================  ==============  ==============  ==============
cells added, removed, moved, resized           0 each                          0, 0, 0, 0
nets rerouted                                                                  45
top setup at SS, hold at FF                    no violation    +61.5, +8.2     +60.1, +7.6
flat timing setup at SS, hold at FF            no violation    +38.1, +9.3     +38.1, +9.3
binary64 results a cycle, bit at 0             1.6             1.655           1.655
binary64 results a cycle, bit at 1             0.95 to 1.0                     1.000
workload power at TT, block                                    131.02 mW       131.03 mW
same workload with the bit at 1                                                127.00 mW
static IR drop, top (VDD, VSS)                 2.0%            1.37%, 1.89%    1.37%, 1.89%
static IR drop, tile plus top (VDD, VSS)       3% a rail       1.76%, 2.22%    1.76%, 2.22%
SLVT share of the top's cells                  32%             4.5%            4.5%
spare cells left                                               422             402
=============================================  ==============  ==============  ==============

Known limits added by this release:

- The capped power figure counts the tiles at their fixed 6.1 mW each, from
  the grade tile's own sign-off, so it shows only the top's own saving
  (19.6 to 15.6 mW). The tiles' power at the capped rate is not measured.
- A write to the bit during a core-domain reset can leave the request ports
  to reopen in the old mode for about 15 cycles, as for the shares and tile
  enables. The new mode is in use once ``STATUS`` bit 1 falls.
- The three used spare flops are on no scan chain, so the ECO's register
  bits are not scan-tested.

Release 1.3
-----------

Release 1.3 is commit ``41b63c7``, signed off by run "clean sign-off 5"
(``runs/2026-12-22-clean-signoff-1.3.rst``). It adds a second speed grade
beside the 900 MHz line: release 1.2's function, ``TILE_BUSY`` included,
implemented again with ``clk`` at 1.000 ns at SS and every other limit as
specified. The grade is built natively from ``rtl/`` and the bench with the
patches of ``eco/`` applied, with no ECO, and hands off in
``build/1ghz/handoff/``. The 900 MHz line (the tile, release 1.1's base top
and release 1.2's ECO'd top) is release 1.2's byte for byte, which make
checks against ``signoff/release_1.2.sha256``, and still hands off in
``build/handoff/``.

What changed, and how:

- The grade has constraint files of its own at both levels
  (``constraints/*_1ghz*.sdc``), with ``clk`` at 1,000 ps. Every constraint
  file that the 900 MHz configurations read is as released.
- ``make GRADE=1ghz`` (or ``make grade-TARGET``) builds into ``build/1ghz/``
  and reads ``flow/tile/settings_1ghz.tcl`` and ``flow/top/settings_1ghz.tcl``
  after each level's settings. Synthesis runs at the grade's period. The
  tile's scan enable is timed from 480 ps after the clock edge, and its
  global routing keeps 20% of each layer free. The top's port buffers stand
  in rows one site apart, outputs first, each by its pin, which cut 32,700 um
  of wire.
- The grade's top holds 422 spare cells in 51 groups (``spare_`` prefix), 14
  of them scan flops, placed after global placement with their inputs tied.
  The scan plan and the floorplan and scan check list the spare flops beside
  the reset synchronizers as the only flops off the chains.
- The top's clock tree script hangs each reorder SRAM's clock only on a leaf
  whose buffers lead straight back to the ``clk`` port. The grade's first top
  had two SRAMs on gated leaves, which its equivalence check caught. The
  900 MHz line's SRAMs were on free leaves and its layout is unchanged.
- ``signoff/dsu_tile_1ghz.toml`` and ``signoff/vaquita_dsu_1ghz.toml`` sign
  the grade off with each level's locked limits and a goal of their own,
  ``period_ns`` at most 1.0.
- ``make signoff`` builds both lines, checks the 900 MHz line against release
  1.2's sums, and runs the whole sign-off of all five configurations with the
  release bars and the own checks of each.
- CI adds the lock, design and bench checks of both grade configurations, the
  bench at 1.000 ns, the grade's tile flow through global placement and the
  early sign-off of the grade's tile and top.

Figures of the grade against release 1.2, each from its clean run. Latency,
throughput, mutants and coverage come from the same RTL and bench in both.

=============================================  ==============  ==============  ==============
Figure                                         Limit           Release 1.2     1.3, 1 GHz
=============================================  ==============  ==============  ==============
core clock at every corner and mode            1.111, 1.000    1.111 ns        1.000 ns
tile setup at SS, hold at FF                   no violation    +80.9, +9.2     +38.1, +9.3
top setup at SS, hold at FF                    no violation    +113.6, +11.7   +61.5, +8.2
flat timing setup at SS, hold at FF            no violation    +80.9, +9.2     +38.1, +9.3
binary64 latency (cycles)                      44              42              42
binary64 results a cycle                       1.6             1.655           1.655
tile cell area                                                 3,122.5 um2     3,132.7 um2
top's routed cell area                                         7,916.4 um2     7,850.4 um2
top wire length                                                835,773 um      799,250 um
workload power at TT, block                                    115.96 mW       131.02 mW
static IR drop, tile (VDD, VSS)                1.0%            0.25%, 0.28%    0.39%, 0.32%
static IR drop, top (VDD, VSS)                 2.0%            1.17%, 1.76%    1.37%, 1.89%
static IR drop, tile plus top (VDD, VSS)       3% a rail       1.42%, 2.04%    1.76%, 2.22%
SLVT share of cells, tile and top              32%             6.0%, 2.2%      1.1%, 4.5%
spare cells in the top                         about 1%        none            422 (14 flops)
``make signoff`` from a clean checkout                         182 min         300 min
=============================================  ==============  ==============  ==============

The time of release 1.3's run covers both lines and five sign-off runs,
against release 1.2's three. The known limits of the earlier releases below
still hold for both lines, and these are added for the grade:

- A change of ``scan_en`` within a functional cycle is not supported. The top
  cannot bring it to the far tiles' clock gates in time at 1.000 ns, so the
  grade's flows time it from the clock edge. Sign-off times no change of it
  at any period, because both modes of every configuration set it by case
  analysis (0 in ``func``, 1 in ``shift``), and the chip must switch it with
  the clocks at the shift period or stopped.
- The grade's worst port path, ``res2_ready`` into the reorder buffer's
  output words, carries hold buffers that its clock skew at FF asks for.
- The top's VSS drop is 1.89% of its 2.0%, with the grid of release 1.2.
- The drain sweep of ``+test=tile_busy`` at seed 9 leaves one phase step
  without a hit at 1.000 ns, so the grade's bench also runs it at seed 10,
  which covers that step.

Release 1.2
-----------

Release 1.2 is commit ``2ffdb92``, signed off by run "clean sign-off 4"
(``runs/2026-12-21-clean-signoff-1.2.rst``). It adds one read-only register,
``TILE_BUSY`` at ``0x10``, with one bit a tile that is 1 while the tile holds
an element, so that software can drain a tile that it has disabled
(*Vaquita-DSU interface*, section Disabling and draining a tile). The
register is added by a functional ECO on the routed top of release 1.1, and
the block that this release hands off is the ECO'd top, in
``build/handoff/vaquita_dsu_eco/``. The tile and its views, and the base top
that the ECO starts from, are release 1.1's byte for byte, and so is the
ECO'd top's LEF.

What changed, and how:

- The RTL change is a patch, ``eco/rtl.patch``: twelve core-domain flops that
  load ``credit[t] != 8``, twelve synchronizers into the register domain that
  reset to 1, and one more word in the read mux. ``rtl/`` stays as frozen.
- The bench change is a patch too, ``eco/tb.patch``. The patched bench reads
  ``TILE_BUSY`` after start-up, under load, across each reset alone and in
  the first cycle after it, and a new run, ``+test=tile_busy``, drains a
  loaded tile with elements issued in the last cycle before the new setting
  is captured.
- The ECO is four scripted stages on the finished 1.1 database
  (``flow/eco/``): the changed registers' cones are taken in from the patched
  synthesis, dead gates are swept, the new cells are placed beside the credit
  counters and the register block with every base cell locked, the new flops
  join clock leaves and chains 1 and 4, and the touched nets are repaired and
  routed again incrementally. Each stage saves a database.
- ``signoff/vaquita_dsu_eco.toml`` signs the ECO'd top off with the top's
  limits, a frozen table against the 1.1 finish DEF (ports, pins, pin order,
  outline, placement and clock tree) and its own goals.
- CI runs the function checks of the ECO's configuration on the patched RTL
  and bench.

Figures of the ECO'd top against release 1.1, each from its clean run. The
tile's figures, latency and throughput are unchanged.

=============================================  ==============  ==============  ==============
Figure                                         Limit or goal   Release 1.1     Release 1.2
=============================================  ==============  ==============  ==============
cells added by the ECO                         at most 400                     197
base cells moved by the ECO                    0                               0
cells removed, nets rerouted                                                   17, 427
top cells placed                                               42,175          42,355
top's routed cell area                                         7,891.8 um2     7,916.4 um2
top setup at SS, hold at FF                    no violation    +113.5, +11.7   +113.6, +11.7
flat timing setup at SS, hold at FF            no violation    +80.9, +9.2     +80.9, +9.2
workload power at TT, block                                    115.9 mW        115.96 mW
static IR drop, top (VDD, VSS)                 2.0%            1.17%, 1.76%    1.17%, 1.76%
static IR drop, tile plus top (VDD, VSS)       3% a rail       1.42%, 2.04%    1.42%, 2.04%
SLVT share of the top's cells                  32%             2.2%            2.2%
top mutants caught, all and control            85%, 70%        27/30, 18/20    27/30, 18/20
top line and branch coverage                   90%             99.75%, 99.68%  99.75%, 99.69%
``make signoff`` from a clean checkout                         99 min          182 min
=============================================  ==============  ==============  ==============

The cell goals are the ECO's own, in its sign-off configuration. The known
limits of release 1.1 and 1.0 below still hold for the ECO'd top, and these
are added:

- The equivalence check of the ECO'd top against the patched RTL renames one
  register in its copy of the layout netlist, because the patched RTL's
  synthesis named that register's flop otherwise. Sign-off's own
  equivalence and RTL checks need no such map.
- The scan enable's path into the new synchronizers is timed only by the
  flow, as for the rest of the block.
- ``rtl/`` and ``tb/`` in the checkout are release 1.1's. The release's RTL
  and bench are the patched copies that ``make eco-sources`` writes into
  ``build/vaquita_dsu/eco_src/``.

Release 1.1
-----------

Release 1.1 is commit ``59e6163``, signed off by run "clean sign-off 3"
(``runs/2026-12-21-clean-signoff-1.1.rst``). It keeps release 1.0's RTL, tile,
die, column, channels, pin windows and power grid, and changes the top's
layout flow so that the routed top holds far fewer buffers and inverters
(``runs/2026-12-21-top-buffer-recovery.rst``). The tile's layout and views are
byte-identical to release 1.0's, and so is the top's LEF. The top's GDS,
netlist, SPEF and Liberty are new, and every level's hand-off now carries mode
SDCs that need no file from outside the hand-off.

What changed, and why:

- The router's crosstalk cures are off at the top. They buffered every net
  into or over a tile for sharper edges, which no sign-off check asks for,
  and added most of release 1.0's buffers, 7,767 of them after global routing
  alone.
- The core ports' buffers stand at planned rows down the channel nearest
  their pin, and the net from each port to its buffer is kept. Left next to
  the pins they overflowed the channel's end in global routing.
- The top's scan chains are stitched after its clock tree, with the flops of
  each clock leaf in a row. Links between flops of different leaves had taken
  1,740 hold buffers.
- Each reorder SRAM is clocked from three tree levels above the leaf beside
  it, no later than the registers that write it. Its inputs had taken up to
  747 hold buffers in trials.
- The hand-off SDCs are written from the finished layout with the clock
  references resolved, so an integrator reads them without the sign-off
  command.
- CI runs its independent steps side by side, in about 12 minutes instead of
  25 on an idle machine.

Figures of release 1.1 against release 1.0, each from its clean run. The
figures not listed here are unchanged, because the tile is byte-identical and
the top's RTL is unchanged (latency 42 cycles, 1.655 results a cycle, tile
timing +80.9 ps setup and +9.2 ps hold, tile IR drop 0.28%, mutants and
coverage as in release 1.0).

=============================================  ==============  ==============  ==============
Figure                                         Limit or goal   Release 1.0     Release 1.1
=============================================  ==============  ==============  ==============
buffers and inverters in the routed top        18,500          27,764          15,343
top's routed cell area                         8,555 um2       9,506.4 um2     7,891.8 um2
workload power at TT, block                    below 117.8 mW  117.8 mW        115.9 mW
the top's own share, less tiles and SRAMs                      19.4 mW         17.5 mW
top setup at SS, hold at FF                    no violation    +56.5, +9.8 ps  +113.5, +11.7 ps
flat timing setup at SS, hold at FF            no violation    +56.5, +9.2 ps  +80.9, +9.2 ps
static IR drop, top (VDD, VSS)                 2.0%            1.18%, 1.77%    1.17%, 1.76%
static IR drop, tile plus top (VDD, VSS)       3% a rail       1.42%, 2.05%    1.42%, 2.04%
SLVT share of the top's cells                  32%             4.7%            2.2%
``make signoff`` from a clean checkout                         106 min         99 min
=============================================  ==============  ==============  ==============

The goals for buffers, area and power are release 1.1's own, set against
release 1.0; the others are the specification's. The known limits of release
1.0 below still hold, and one is added: the top's nets that cross the tiles
are no longer buffered against crosstalk, and no tool here measures crosstalk
noise or the delay that it adds.

Release 1.0
-----------

Release 1.0 is the first hand-off. It was signed off by one ``make signoff``
from a clean checkout of commit ``170879d`` (run "clean sign-off 2",
``runs/2026-12-21-clean-signoff.rst``). Every figure in this section comes
from that run unless another is named.

Contents
~~~~~~~~

=========  ================  ============================  ===========================
Level      RTL module        Outline (um)                  Contents
=========  ================  ============================  ===========================
tile       ``dsu_tile``      79.488 x 75.6                 four radix-4 engines, the
                                                           pre-normalizer, the
                                                           operand file and the
                                                           rounder, M1 to M5
top        ``vaquita_dsu``   639.36 x 159.84               twelve tiles, the request
                                                           queues, scheduler, return
                                                           path, four reorder SRAMs
                                                           and the register port,
                                                           M1 to M7 with its grid on
                                                           M8 and M9
=========  ================  ============================  ===========================

``make handoff-tile handoff-top`` builds the views below into
``build/handoff/LEVEL/`` from a checkout, and reads each level's LEF, Liberty
and netlist back together. *Vaquita-DSU integration notes* (section Hand-off
views) says what each view rests on.

=====================  ==========================  =============================
View                   Tile                        Top
=====================  ==========================  =============================
GDS                    yes                         yes, with the tiles merged
LEF abstract           yes                         yes
final netlist          yes                         yes
SPEF                   one, for every corner       one, for every corner
SDC                    ``func``, ``shift``         ``func``, ``shift``
scan chain file        yes                         yes
Liberty                SS, TT, FF                  SS, TT, FF (SRAM paths are
                                                   estimates)
=====================  ==========================  =============================

The repository also holds the RTL, the reference model, the testbench, the
constraints by mode, the layout flow and the sign-off configuration.

Figures against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==============  ==============================
Target                                         Limit           Measured
=============================================  ==============  ==============================
core clock at SS, every mode and corner        1.111 ns        tile +80.9 ps setup,
                                                               +9.2 ps hold (FF);
                                                               top +56.5 ps, +9.8 ps
flat timing across the hierarchy               no violation    +56.5 ps setup (SS),
                                                               +9.2 ps hold (FF)
binary64 request to result, no contention      44 cycles       42 cycles
sustained binary64 results a cycle             1.6             1.655
tile utilization                               54%             54.7%
channels between partitions                    10 um           8.62 um
SLVT share of cells                            32%             tile 6.0%, top 4.7%
static IR drop, tile                           1.0%            0.28%
static IR drop, top                            2.0%            VDD 1.18%, VSS 1.77%
static IR drop, tile plus top                  3% a rail       VDD 1.42%, VSS 2.05%
operand file share of tile cell area           35%             25.6%
timing exceptions on operand-file paths        none            none
tile cells after synthesis                     34,400          17,151
top's own cells after synthesis                60,000          29,731
tile die area                                  6,010 um2       6,009.3 um2
top die area                                   102,200 um2     102,195.3 um2
mutants caught, all and in control logic       85%, 70%        tile 93%, 80%; top 90%, 90%
line and branch coverage                       90%             tile 100%, 100%;
                                                               top 99.75%, 99.68%
DRC beyond a stock block's rules               none            none
=============================================  ==============  ==============================

The workload power at TT is 117.8 mW for the block, of which 16 mW is the
SRAM allowance for analysis, and 5.01 mW for a tile. Power and IR drop rest on
the workload's activity without cell delays and on the SRAM's Liberty, and
are estimates.

Known limits
~~~~~~~~~~~~

- The reorder SRAM is the kit's ``fakeregfile_128x64``, with a typical timing
  view only and an empty layout. Paths through it, in sign-off and in the top's
  Liberty, are estimates, and the SRAM's layout must be supplied before the
  GDS can be manufactured.
- The kit has no antenna rules, so sign-off's antenna check has nothing to
  judge at either level.
- DRC is judged against the rules beyond those that a stock ASAP7 block also
  breaks, and on the windows that the sign-off command drew: 36 of the tile's
  64 and 205 of the top's 1,024.
- Sign-off holds ``scan_en`` constant in both modes. A change of it at the
  functional period is timed by the flow only, so the chip should switch it
  with the clocks at the shift period or stopped.
- The IR analysis rests on the bump array and pads assumed in the top's
  settings. With other bumps it must be run again.
- The one unreached branch of the reorder buffer is proven unreachable, and
  coverage still counts it.
