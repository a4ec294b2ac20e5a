Top back end: scan, clock tree, routing and GDS
===============================================

The top now goes on from placement in three stages: ``cts`` stitches the
scan chains and builds both clock trees, ``route`` routes on M2 to M7 and
``finish`` fills, extracts and merges the GDS with the routed tile's. The
figures below are from the placed top of 18:33 (47,408 cells) with the tile
views of the routed tile, at 6 threads. The stages ran outside make with the
same environment, because the tile's stamps were changing under its own
work at the time.

=========  ======  =========  ======  ======  ======  ======  ======
Stage      Cells   Cell area  Setup   Setup   Hold    Hold    Time
                   (um2)      SS      FF      SS      FF      (s)
=========  ======  =========  ======  ======  ======  ======  ======
place      47,408  8,832.2    +52.6                           76
cts        47,368  9,004.3    +56.7   +290.8  +25.8   +10.0   63
route      56,241  9,776.4    +114.6  +298.0  +29.5   +10.5   90
finish     56,241  9,776.4    +114.6  +298.0  +29.5   +10.5   54
=========  ======  =========  ======  ======  ======  ======  ======

Slacks are in ps, from the stage's own timer with both corners loaded,
placement estimates up to ``cts`` and extracted wires from ``route`` on.
A partial sign-off of this layout (slack and electrical, 17 minutes) passed
both checks. In the functional mode it read setup at +132 ps (SS), +240 ps
(TT) and +298 ps (FF), and hold at +27.5, +13.4 and +7.0 ps. Paths through the
reorder SRAMs rest on its typical-only view and are estimates.

Scan
----

Chain k (0 to 3) runs from ``scan_in[k]`` through chain k of ``u_tile_0`` to
``u_tile_11``, as the RTL joins them, and then through a quarter of the
column's ``clk`` scan flops before ``scan_out[k]``. The quarters are strips of
equal count by x, and each chain snakes down its strip from the north edge,
row band by row band. The 96 ``cfg_clk`` scan flops form chain 4 between
``scan_in[4]`` and ``scan_out[4]``, which get port buffers of their own
(``scan_out[4]`` was tied low). The six reset synchronizer flops stay off the
chains, and no chain ends on a synchronizer's first stage. The shift
simulation of the routed top with the routed tile passes every chain:

::

  scan chain 0  PASS  15111 flops, 96 bits out as shifted in, inverted
  scan chain 1  PASS  15111 flops, 96 bits out as shifted in, inverted
  scan chain 2  PASS  15111 flops, 96 bits out as shifted in, inverted
  scan chain 3  PASS  15124 flops, 96 bits out as shifted in
  scan chain 4  PASS  96 flops, 96 bits out as shifted in
  SCAN PASS

Repair strings up to 20 buffers on the link from ``u_tile_5`` to
``u_tile_6``, which crosses the die, so the chain tracer follows up to 64
buffers or inverters between two stops.

Clock trees
-----------

The SRAM clock pins are taken off ``clk`` before the tree is built and hung
on the register tree afterwards, so the tree builder does not put them on the
tiles' branch. The tiles are sinks with the insertion
delay of their view. ``clk`` got 998 buffers for 12,845 sinks; the builder
reports 19.1 ps of skew in the tree and 105.9 ps between registers over all
edges with derates. ``cfg_clk`` got 7 buffers for 98 sinks with 1.3 ps of
skew and about 195 ps of insertion delay.

The tiles' clock pins lie within 10 ps of each other. On extracted wires
(``reports/clock_tiles.rpt`` of ``finish``) they are reached at 282 to 291 ps
at SS and 161 to 169 ps at FF. With the tile's own tree of about 200 ps (SS)
and 100 to 120 ps (FF), a tile's registers are clocked some 20 to 30 ps after
the column's mean arrival of 467 ps at SS, and up to 30 ps before its 294 ps
at FF.

After the tree the SDC puts the mean clock arrival (about 500 ps) into every
input delay. The flow's SDC leaves ``scan_en`` free, and its path into the
``cfg_clk`` registers is bounded by ``set_max_delay 1111
-ignore_clock_latency``, so it missed by 162 ps:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_regs.issue_share[0]$_SDFFE_PP1P_
                        444.4  971.6 v input external delay
                              1237.7   data arrival time
                              1075.4   data required time
                              -162.3   slack (VIOLATED)

Both sign-off modes hold ``scan_en`` by case analysis, so this path is never
timed there. The late stages time ``scan_en`` at 444 ps from the ideal edge
(``scan_enable_arrival`` in ``flow/top/settings.tcl``), as placement did. The
stage then closed at +86.1 ps at SS on the first placed top.

Routing
-------

Tiles block M1 to M5, so only M6 and M7 cross them. With the tile's global
routing adjustment of 0.25 on every layer, global routing of the first placed
top ended with 128 tracks of overflow, nearly all on M6:

::

  M6             1727040        569324           32.97%             2 /  0 / 118
  Total          6076936       1419491           23.36%             4 /  0 / 128
  [INFO GRT-9011] Tightest area (177.8, 156.2) (180.1, 158.5) um: 104% of what
  detailed routing can fill; 0.0% of the die is above 100%.

The overflow lay at the north and south die edges, at x = 175 to 200, 260 to
275 and 395 to 460 um, where the core ports come down on M7 and turn onto M6
towards the column, and at a few gcells in the middle of the column
(x = 325, y = 70 to 90). The column's west boundary had none at mid-height,
where the tile buses cross. We gave M6 and M7 a smaller adjustment, and M2 to
M5 a slightly smaller one:

==========  ==========  ==========================================
M2 to M5    M6 and M7   Global route overflow
==========  ==========  ==========================================
0.25        0.25        128 (M6 118, M4 9, M2 1)
0.25        0.10        1 (M4, middle of the column)
0.20        0.10        0; on the later placement 2 (M6, south edge)
0.20        0.05        0; 1 (M6, north edge) after the SRAM clock change
0.20        0           0, taken
==========  ==========  ==========================================

The tightest place is then the pin edge of a reorder SRAM at the column's
west side (about 120% of what detailed routing can fill there, 0.6% of the die
above 100%). Detailed routing on M2 to M7 ended with no DRC markers. ASAP7's
LEF has no antenna rules, so ``check_antennas`` finds nothing and no diodes
are added.

Finish
------

The GDS takes the kit's cell layouts and, for the twelve tiles, the routed
tile's GDS, whose standard cells are not read twice. The reorder SRAM has no
layout in the kit and stays an empty cell, so sign-off treats it as a black
box.

Sign-off
--------

The whole sign-off ran on this layout with the tile as signed off at 19:17
(its views, GDS and report copied aside, so that the tile's rebuild could go
on). It took over an hour at ``-j 4``.

::

  PASS  size, rtl, placement, crossings, equiv, grid, lvs, parasitics,
        electrical, corners, slack, exceptions, constrained, sdc, routing,
        bench, coverage, macros, power, gatesim
  FAIL  design       rtl/tool_switches: rtl/dsu_credits.sv:12 `ifndef SYNTHESIS
  FAIL  structure    unread_input: cfg_wdata[16] ... (16 inputs)
  FAIL  clocks       slew/func/TT: 60.875 ps (at most 60),
                     g_reorder[2].u_reorder.word[44]$_DFFE_PP_/CLK; 1 of 12931 pins over
  FAIL  ir           drop/VDD: 7.928 % (at most 2), 55.5 mV at g_reorder[1]...u_macro
                     drop/VSS: 10.884 % (at most 2), 76.2 mV at g_reorder[2]...u_macro

The first two belong to the RTL and the configuration, and the first has
been mended in the RTL since this run. The clock slew miss was ours. The leaf net that took the SRAM of core 2 also clocked 21 registers,
and the SRAM's two clock pins (25 fF each) raised its load from about 15 fF to
65 fF. The clock tree stage now gives each SRAM a clock buffer of its own,
of the leaf buffer's size and driven from its input, beside the nearest leaf
buffer. On the layout rerun that way the worst register clock pin reads
32.1 ps at TT (60.9 before) and the SRAM clock pins 43 ps, at 404 to 410 ps of
insertion (TT). That layout routes with 0 overflow (after the adjustment of M6
and M7 went to 0, since one M6 gcell at the north edge overflowed by a track at
0.05) and 0 DRC markers, at +73.9 ps setup (SS) and +10.6 ps hold (FF). It has
not been through sign-off yet.

The static drop is far over the top's 2%. It is worst at the reorder SRAMs,
which draw 4 mW each through their M4 pins, but it is spread over the die:
the tiles' supply pins see 24.6 mV on VDD and 44.8 mV on VSS, and the rows
at the south edge 63.5 mV on VSS, where the nearest VSS bump row is 47 um
away. The grid and the way the bumps feed it need rework (wider upper straps,
and feed points spread over each bump's pad rather than one point each).

The run was stopped after 62 minutes with DRC at 29 of its 205 windows, all
in the column, and the mutants unfinished. The levels check was not reached,
so these three are unchecked. The finished windows hold, beyond the rules that
stock blocks break, GCUT.AUX.1 (211 markers, gate cut without gate), M2.A.1
(29), M4.W.5 and M5.W.5 (8 each), and M3.W.1 and M3.A.1 (1 each). The GCUT
markers sit in lines about 10 um apart across the column, the pitch of the
deck's windows, and the M2 ones are 18 nm squares on the same lines, so they
may be cut out by the windows rather than drawn. The tile's own run found none
of them. Reading them is the next step.
