The 1 GHz grade: closure of the tile and the top
================================================

Release 1.3 implements release 1.2's function again with ``clk`` at
1.000 ns at SS, beside the 900 MHz line. The grade is built by
``make grade-TARGET``, which runs the same Makefile with ``GRADE=1ghz`` in
``build/1ghz``: the patched RTL of release 1.2 at both levels, the grade's
own SDCs (``constraints/*_1ghz*.sdc``) and its settings, which each level reads
after its 900 MHz settings (``flow/tile/settings_1ghz.tcl``,
``flow/top/settings_1ghz.tcl``). Every attempt below ran at ``THREADS=8``.
Slacks are the flow's own unless a sign-off run is named. The whole tile
flow takes about 80 s and the whole top about 3 minutes, so each attempt
was taken to the finish stage.

The tile
--------

Synthesis at the grade's period gave 17,221 cells and 2,549 um2 (release
1.2: 17,151 and 2,541 um2), with 7.7% SLVT against 4.3%. The estimate's worst
path is the rounder's second stage into the operand file's write port, at
+5.8 ps, as at 900 MHz.

**Attempt 1: the 900 MHz settings with the scan enable arrival scaled.**
The tile's repair takes ``scan_en`` late, as the top delivers it to the far
tiles. At 900 MHz that arrival was 780 ps (the SDC's 444 plus 340 for the
top); at the grade it became 740. The clock tree stage ended at -44.4 ps
(TNS -507 ps) on the recurrence of engine 0, against +37.5 ps at 900 MHz.
The repair's own log named the cause::

  The worst path runs from scan_en to u_opfile.g_entry\[7\].u_high_gate.u_icg/SE,
  with slack -59.930.
  The miss is over 4 % of the period, so it was not closed at higher prices

The clock gates' test enables are clocked at the root of their branches,
82 ps after the edge against 201 ps for the mean register, and their setup
is 64 ps, so with ``scan_en`` at 740 ps after the mean they had 44 ps for the
whole enable tree. The repair goes by the worst end, so it stopped there and
left the real paths unrepaired.

**Attempt 2: the scan enable arrival from the top that delivers it.** In
release 1.2's finished top, ``scan_en`` reaches the farthest tile's pin
655.6 ps after that tile's clock pin, with the top's budget of 444 ps. At the
grade's budget of 400 that is 611.6 ps, or about 410 ps after the tile's
registers' clock. The grade's tile takes 480 ps, 70 ps over that. The clock
tree stage then ended at +39.6 ps. Global routing stopped on two gcells of M4,
one track over each, at the north end of the operand file beside engine 0
(91% of what detailed routing can fill there, M4 at 46% over the tile).

**Attempt 3: a fifth of each routing layer held back instead of a quarter.**
Routing was clean (no overflow, 0 DRC markers), and the tile finished at
+25.1 ps setup and +9.3 ps hold, with 19,801 cells, 3,132.7 um2 and 1.1%
SLVT. Sign-off's slack and electrical checks on it read +38.1 ps setup and
+9.26 ps hold.

**Attempt 4, taken back: ``scan_en`` at the shift period.** Timing
``scan_en`` as the shift mode does (4,000 + 410 - 9,000 = -4,590 ps) left its
tree unrepaired, and the stage reports, which read the SDC again, showed it
55 ps short at the functional period. Since attempt 3 meets the tighter
target, the tile keeps it.

============================  =========  =========  =========
Tile, finish stage            1.2        Attempt 3  Change
============================  =========  =========  =========
setup SS (ps), flow           +70.2      +25.1      -45.1
hold FF (ps), flow            +9.6       +9.3       -0.3
setup SS (ps), sign-off       +80.9      +38.1      -42.8
cells                         20,174     19,801     -373
cell area (um2)               3,122.5    3,132.7    +10.2
SLVT share                    6.0%       1.1%
============================  =========  =========  =========

The top
-------

The grade's top keeps release 1.2's outline, column, channels, pin windows
and power grid, and takes two changes that release 1.1's wire-length trace
found (``runs/2026-12-21-top-buffer-recovery.rst``): the core port buffers of
each channel are placed a row apart from the die edge inwards, outputs first,
instead of over the channel's whole reach, and 422 spare cells are created
after global placement.

**Attempt 1.** With ``scan_en`` at the SDC's 400 ps after the mean clock
arrival, placement ended at -185.4 ps, on ``scan_en`` into the far tiles
(``u_tile_5``, ``u_tile_11``), and at -64.4 ps on the unstitched chain ends
from ``u_tile_11`` to ``scan_out``. The first is the tile's clock gates again,
now seen from the top: the top cannot bring ``scan_en`` across the die in
time for them within a functional cycle. Sign-off holds ``scan_en`` constant in
both modes and times it only at the 10 ns shift period, so the grade stops
claiming a scan enable that switches within a functional cycle, as the
specification now says.

**Attempts 2 to 4: how early the flow can take ``scan_en``.** The flow's
single SDC cannot give ``scan_en`` its shift-mode time, because the timer swaps
a maximum that lies under the minimum, and the SDC's minimum is 0 after the
mean clock arrival. An arrival of -5,000 ps (the shift mode's 4,000 less
9,000) swapped both and read hold at -5,388 ps; 0 ps from the edge was still
under the mean arrival after the tree (about 490 ps), and read hold at
-234 ps. Before the tree the mean is 0, so placement takes 0, and the later
stages take 500 ps. Placement then ended at +10.5 ps, on the chain ends,
which stitching shortens.

**Attempt 5.** The top finished at +13.7 ps setup and +11.3 ps hold, on
``res0_ready`` into the reorder buffer's output words, and sign-off's slack
check read +19.5 ps and +10.7 ps. The equivalence check of the finished
netlist against the patched RTL failed::

  Verdict: NOT-EQUIVALENT (exit 1)
  the designs differ at g_reorder[1].u_reorder.u_sram.u_macro.rclk in frame 2

The clock tree stage hangs each SRAM's clock buffer on a tap a few levels
above the nearest register leaf. For SRAMs 1 and 3 the nearest leaves were
behind the request queues' clock gates (``g_queue[1].u_queue._0326_``), so
the SRAMs would have been clocked only when those gates were open. The
900 MHz line's SRAMs hang on free ``clk`` leaves, so the fault is latent
there; the grade's different placement exposed it.

**Attempt 6: SRAM clocks only from the free ``clk`` tree.** A leaf now
qualifies only when buffers alone lead from it back to the ``clk`` port. All
four SRAMs hang on free leaves, the equivalence check passes in 20 s, and the
900 MHz line still rebuilds byte for byte. The top finished at +56.0 ps setup
and +9.1 ps hold, again on ``res0_ready`` into the output words, and
sign-off's slack check read +61.5 ps setup and +8.2 ps hold.

============================  =========  =========  =========
Top, finish stage             1.2        Attempt 6  Change
============================  =========  =========  =========
setup SS (ps), flow           +117.0     +56.0      -61.0
hold FF (ps), flow            +12.0      +9.1       -2.9
setup SS (ps), sign-off       +113.6     +61.5      -52.1
hold FF (ps), sign-off        +11.7      +8.2       -3.5
cells (with 473 spare         42,175     40,768     -1,407
and tie cells)
cell area (um2)               7,891.8    7,850.4    -41.4
SLVT share                    2.2%       4.5%
============================  =========  =========  =========

The worst path of attempt 6 still carries hold buffers: the output words'
clock arrives about 60 ps before the mean at SS and about 50 ps after it at
FF, so the port's hold check needs delay that setup then pays for. It is not
reworked here, since the path meets with 61.5 ps at sign-off.

The 900 MHz line and the checks
-------------------------------

``make release-sums BUILD=...`` wrote ``signoff/release_1.2.sha256`` from the
build of release 1.2's clean run (45 files: the tile's four views, its DEF
and GDS, both tops' finish DEF and GDS, and the 35 hand-off files). A build of
the 900 MHz line with this job's scripts in a folder of its own
(``BUILD=build/line900``, ``THREADS=8``, 9 min 16 s) passed
``make check-release-sums``, and so did a rebuild after the clock tree and
scan changes. On a copy of the clean build with one hand-off SDC changed and
one file added, the check failed::

  not in signoff/release_1.2.sha256: handoff/vaquita_dsu/extra.txt
  handoff/dsu_tile/dsu_tile.sdc: FAILED
  900 MHz line FAIL, the build differs from signoff/release_1.2.sha256

The grade's floorplan and scan check passes on its finished top with the
spares listed (``14 spare flops (spare_*)`` beside 6 reset synchronizer
flops), and fails on a copy of that DEF with ``spare_reorder0_0_flop``
renamed ``reorder0_0_flop``::

  scan flops     FAIL  12962 scan flops, 0 plain flops, 1 off the chains outside the plan (reorder0_0_flop first); off the chains by plan: 6 reset synchronizer flops, 13 spare flops (spare_*)
  check_floorplan: FAIL

The patched bench at 1.000 ns passes all runs in 19 s together (``make
grade-eco-bench``): 42 cycles of binary64 latency and 1.655 results a cycle.
The drain sweep of ``+test=tile_busy +seed=9`` prints
``'{'h1, 'h2, 'h3, 'h2, 'h1, 'h2, 'h1, 'h1, 'h0, 'h1, 'h3, 'h1}``, so step 8
has no hit at this period, because a ``cfg_clk`` edge drifts only 6 ps a
cycle against ``clk``. Seed 10 covers step 8 (3 hits) and leaves step 3 at 0,
so the grade runs both sweeps, and together they reach every step.

Not checked here
----------------

Crosstalk is unmeasured, as in the 900 MHz line. The res_ready paths' hold
buffers were not reworked. The grade's figures for power, IR drop, flat
timing and the whole sign-off runs are in the sign-off record below.
