Vaquita-DSU integration notes
=============================

Vaquita-DSU is a hard block placed once in each cluster, between the two core
pairs. Cores 0 and 1 abut its north edge and cores 2 and 3 its south edge, and
the register port, both clocks, the resets and scan enter on its west edge.
Inside, twelve copies of the hardened tile ``dsu_tile`` stand in two rows of
six, and the top's own logic and the four reorder SRAMs fill a column in the
middle. What the cores and software see at the ports and in the registers is
specified in *Vaquita-DSU interface*, and how the block is built in
*Vaquita-DSU specification*.

In release 1.5 the top of each line is built from synthesis on the mended
RTL, and its tiles are the released ones, byte for byte. Each figure below
names the run that made it, as listed in the table of runs. The top's figures
come from run "1.5 record", the whole sign-off of the four configurations on
the layouts of release 1.5, and from the flow's reports of those layouts. The
tile's figures come from "clean sign-off 3" and "clean sign-off 4", which
signed releases 1.1 and 1.2 off with the same tile. Coordinates are in um from
the block's south-west corner.

Outline
-------

The block is 639.36 x 159.84 um, exactly 4:1. Its height is two tile heights
and the row channel between them, and the cluster takes the gap between its
core pairs from it.

============================  ================  ==================================
Item                          Size (um)         Place (um)
============================  ================  ==================================
block                         639.36 x 159.84
tile ``dsu_tile``, 12 copies  79.488 x 75.6     north row y = 84.24 to 159.84,
                                                south row y = 0.024 to 75.624
column                        131.328 x 159.84  x = 254.016 to 385.344
reorder SRAM, 4 copies        8.36 x 33.6       corners of the column, core 0
                                                north-west, 1 north-east,
                                                2 south-west, 3 south-east
channels                      5.184 wide        beside each tile and the column
row channel                   8.616 high        y = 75.624 to 84.24, the widest
                                                channel
============================  ================  ==================================

Tiles 0 to 2 (north) and 6 to 8 (south) stand west of the column at
x = 0.018, 84.690 and 169.362, and tiles 3 to 5 and 9 to 11 east of it at
x = 390.528, 475.200 and 559.872. The west tiles are mirrored so that every
tile's bus pins face the column. The places are those of the top's floorplan
report (``reports/floorplan.rpt`` of the ``floorplan`` stage) for the layout
of "1.5 record", and the channel width that of the floorplan check of its
finished layout.

The tile has separate hand-off views. Its core is 78.408 x 73.44 um. Its bus
pins are on M4 along the edge that faces the column, its clock, reset and scan
pins on M3 along the edge that faces the row channel, and its supply pins are
its M5 straps. It uses M1 to M5.

Pins
----

Each core's ports are spread over a window of 120 um centred at a quarter
point of the north or south edge, on M7. Everything else enters the west edge
inside the row channel, on M4 and M6. The positions below are those of the
top's LEF for the layout of "1.5 record", which gives every pin exactly.

.. list-table::
   :header-rows: 1
   :widths: 30 7 16 8 20 19

   * - Ports
     - Pins
     - Edge
     - Layer
     - Window (um)
     - Pins placed (um)
   * - ``req0_*``, ``res0_*``
     - 230
     - north, y = 159.84
     - M7
     - x = 99.84 to 219.84
     - x = 100.048 to 219.600
   * - ``req1_*``, ``res1_*``
     - 230
     - north, y = 159.84
     - M7
     - x = 419.52 to 539.52
     - x = 419.728 to 539.280
   * - ``req2_*``, ``res2_*``
     - 230
     - south, y = 0
     - M7
     - x = 99.84 to 219.84
     - x = 100.048 to 219.600
   * - ``req3_*``, ``res3_*``
     - 230
     - south, y = 0
     - M7
     - x = 419.52 to 539.52
     - x = 419.728 to 539.280
   * - ``cfg_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 90
     - west, x = 0
     - M4, M6
     - y = 75.624 to 84.24
     - y = 75.664 to 84.240
   * - ``VDD``, ``VSS``
     -
     - top face
     - M9
     - whole block
     - see Power

Within a window the pins run from west to east in name order:
``req<n>_data[0]`` to ``[145]``, ``req<n>_ready``, ``req<n>_valid``,
``res<n>_data[0]`` to ``[79]``, ``res<n>_ready`` and ``res<n>_valid``. They
sit on the M7 tracks that the block's M7 straps leave free, so their spacing
is not quite even. Cores 2 and 3 mirror cores 0 and 1 at the same x. These
places are fixed by the layout scripts and are the same in every release. The
west-edge pins are placed by the pin placer from the netlist, so their order
and layers can change whenever the top is built again. In release 1.5 ``clk``
is on M4 at y = 80.076 and ``cfg_clk`` on M6 at y = 80.144.

Layers over the block
~~~~~~~~~~~~~~~~~~~~~

The block uses all layers from M1 to M7 over its whole outline, for cells,
signals (M2 to M7 at the top, M2 to M5 inside the tiles) and its power grid.
M8 and M9 carry its power straps and no signals. ``flow/top/pdn.tcl`` draws
them from the power grid settings in ``flow/top/settings.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 8 12 52 28

   * - Layer
     - Direction
     - Straps
     - Room between them
   * - M8
     - horizontal
     - 1.6 um wide, VSS and VDD in turn with centres every 2.7 um (a pair
       every 5.4 um, the first VSS centre at y = 4.0), across the whole width
     - 1.1 um, less than the 1.0 um that the kit asks on each side of metal
       this wide, so no wire fits
   * - M9
     - vertical
     - 2.0 um wide (the easternmost 1.86 um), centres every 6.25 um from
       x = 6.25, four of VDD and then four of VSS, across the whole height.
       Each VDD bump column (x = 25 + 50k) stands over the second strap of
       a VDD group. 52 straps of VDD and 50 of VSS. They are the supply
       pins.
     - 4.25 um

The top's LEF blocks M1 to M7 over the whole outline. On M8 it blocks only the
58 straps, and on V7 and V8 only the via arrays of the grid, one rectangle an
array. M9 carries no blockage, and its straps are the ``VDD`` and ``VSS``
pins, so the chip may route on M9 in the 4.25 um between them. M8 leaves no
room for a wire (see the table), so the chip's wires over the block stay on
M9. The bumps land on the M9 straps from above. We have not checked any
wiring of the chip over the block.

Clocks
------

``clk`` (1.111 ns, 900 MHz) runs everything but the register port, and
``cfg_clk`` (4.0 ns, 250 MHz) runs the register port and its registers. The
two are asynchronous, and all crossings between them lie inside the block,
behind two-stage synchronizers, so the chip's timing should treat them as
asynchronous. In the shift mode both run at 10 ns.

``clk`` enters on the west edge and runs along the row channel to the column.
From there balanced branches reach the column's registers and the twelve tile
clock pins. A tile's pin is reached earlier by the tile's own insertion delay,
so that the registers at both ends of a tile bus are clocked together.
``cfg_clk`` has a separate small tree in the column.

The port budgets below count from the mean clock arrival at the block's
registers. The cluster's clock tree should therefore treat the ``clk`` pin as
a sink with that mean as its insertion delay, as the top does with its tiles,
so that the cores' port registers are clocked with the block's.

Sign-off's clock check of the top (run "1.5 record") measured:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Clock
     - Mean insertion delay to the registers, SS / TT / FF (ps)
     - Skew of the port registers to that mean, worst corner (ps)
   * - ``clk``
     - 467.6 / 358.3 / 297.2
     - 12.2 at SS, 2,179 registers (limit 55.6)
   * - ``cfg_clk``
     - 207.1 / 159.9 / 133.7
     - 2.1 at FF, 67 registers (limit 200)

The worst clock slew at TT is 27.6 ps (limit 60 ps), at the clock pin of a
register of the return path's hold stage (``u_return_arb.g_hold[6]``).

The flow's reports of the same layout, with extracted wires, give the parts
of the tree. The first three rows come from ``reports/clock_tiles.rpt`` and
``reports/clock.rpt`` of the top's ``finish`` stage, and the tile rows from
``reports/clock.rpt`` of the tile's ``finish`` stage (clean sign-off 4):

================================================  ==============  ==============
Figure (ps)                                       Slow corner     Fast corner
================================================  ==============  ==============
mean ``clk`` arrival at the column's registers    458.1           288.3
``clk`` at the twelve tile clock pins             269.2 to 282.1  152.8 to 162.6
``cfg_clk`` at its registers (rising edge)        185.6 to 217.7  118.2 to 138.7
inside a tile, clock pin to registers             165.5 to 216.1  98.3 to 127.5
skew between a tile's registers                   50.5            29.2
================================================  ==============  ==============

The ``clk`` skew that the top's ``clock.rpt`` prints (268.5 ps at the slow
corner) runs from a tile's clock pin, which is early on purpose, to a
register of a request queue, so it is not a skew between registers. Each
reorder SRAM is clocked from three tree levels above the leaf beside it, so
that it is clocked no later than the registers that write it.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register domain. Both
are active low and may be driven asynchronously. Each passes through a
two-stage synchronizer of plain flops, in assertion and in release, and takes
effect at the second rising edge of its clock after the pin changes. The
handshake outputs of a domain are 0 from the edge at which its reset takes
effect and while the domain is in reset, so no port takes a transfer while
the logic behind it is in reset. Each reset must be held low for at least
three cycles of its clock, and must stay high for at least three cycles after
the edge at which its release takes effect. The interface document gives
the rules in full (*Vaquita-DSU interface*, section Resets). In short:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Reset
     - What it does alone
     - First access after it
   * - ``rst_n``
     - Discards every element in flight, from the skid buffers to the output
       queues, including those taken in the two cycles before it took effect.
       ``req<n>_ready`` and ``res<n>_valid`` are 0. The register domain keeps
       running, and the core domain's copy of the settings is reset.
     - ``req<n>_ready`` rises once the core domain has loaded settings that
       hold every register write made before its release (or the reset
       values, if the register domain is in reset) and at least eight cycles
       have passed. A request in the first cycle that ``req<n>_ready`` is 1
       is taken normally. ``STATUS`` bit 0 shows when the ports are open.
   * - ``cfg_rst_n``
     - Returns the registers to their reset values, and ``cfg_ack`` stays 0.
       The core domain keeps running with the settings it holds until the
       reset values cross after release.
     - An access in the first cycle after release is taken normally.

Port budgets
------------

The budgets are maximum delays outside the block, counted from the mean clock
arrival at the block's registers (``at_mean_arrival`` in
``constraints/vaquita_dsu.sdc``). The minimum delay is 0 on all ports, so the
hold checks assume that an input changes no earlier than the clock edge at the
block's registers. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs
load 10 fF in all analyses. Sign-off checks the same budgets from
``signoff/vaquita_dsu.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - ``func`` (input or output delay)
     - ``shift`` (40% of 10 ns)
   * - ``req<n>_valid``, ``req<n>_data``, ``res<n>_ready``
     - ``clk``
     - 500 ps
     - 4.0 ns
   * - ``req<n>_ready``, ``res<n>_valid``, ``res<n>_data``
     - ``clk``
     - 500 ps
     - 4.0 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rst_n``
     - ``cfg_clk``
     - 1.8 ns
     - 4.0 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 1.8 ns
     - 4.0 ns
   * - ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 444 ps (40% of 1.111 ns)
     - 4.0 ns
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``cfg_clk``
     - 1.6 ns (40% of 4.0 ns)
     - 4.0 ns

The port paths meet these budgets with the slacks below, in run "1.5 record".
The top alone is timed by sign-off. The flat figures time the top's netlist
with the tile's netlist in all twelve instances (``make check-flat-timing``,
run record *Flat timing across the hierarchy*), on the same layouts, in the
own checks that follow the sign-off runs.

==========================================  =========  =========
Worst port path, ``func`` (ps)              Setup SS   Hold FF
==========================================  =========  =========
every port path, top alone                  +116.6     +11.1
output paths, top alone                     +176.0     +88.8
every port path, flat netlist               +128.2     +4.9
==========================================  =========  =========

The worst setup path runs from ``res3_ready`` into the reorder buffer's
output word, and the worst hold path from ``req1_data[0]`` into the request
queue of core 1. The flat netlist counts the tiles' registers in the mean
clock arrival, so its reference for the port budgets differs from that of
the top alone, and its input hold margin at FF is the smaller.

Handshakes
~~~~~~~~~~

The words, the register map and the full rules are in *Vaquita-DSU interface*
(sections Request and result ports, Register port). At the cycle level:

- The request and result ports are valid/ready ports. A transfer takes place
  at each rising edge of ``clk`` at which valid and ready are both 1, and the
  sender holds valid and the data steady until then.
- ``req<n>_ready`` may rise and fall with no request waiting, and a core must
  not wait for it before raising ``req<n>_valid``.
- Each core sends at most one request and takes at most one result a cycle.
  Its results come back in the order of its requests, and at most 128 of its
  elements are in flight.
- ``req<n>_ready``, ``res<n>_valid``, ``res<n>_data``, ``cfg_ack`` and
  ``cfg_rdata`` come straight from registers.
- One register access completes at each rising edge of ``cfg_clk`` at which
  ``cfg_req`` and ``cfg_ack`` are both 1. The master holds ``cfg_req``,
  ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until then. ``cfg_ack`` lasts one
  cycle, so back-to-back accesses take two cycles each. ``cfg_rdata`` is valid
  with ``cfg_ack`` and 0 in other cycles.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, whose pins are the M9 straps
described above. Below M9 the top's grid has M8 pairs, M7 straps (denser over
the column and the SRAMs), M6 straps that join the tiles' M5 straps, and M5,
M2 and M1 in the column and channels. The tiles' grid ends at their M5 straps.

The levels' drops add, so the static drop limit of 3% is split into 1.0% for
the tile and 2.0% for the top. The IR analysis assumed this feed:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Assumption
     - Value
   * - bump array
     - 50 um pitch for each rail. VDD bumps at x = 25 + 50i, y = 25 + 50j and
       VSS bumps at x = 50 + 50i, y = 50 + 50j, so the VSS array is offset by
       25 um in both directions (39 VDD and 36 VSS bumps over the block)
   * - bump pad
     - round, 16 um across
   * - feed of a pad
     - nine points, on the three M9 straps of its net that it covers (at the
       bump's x and 6.25 um either side), each at the bump's y and 4 um above
       and below. 351 points on VDD and 324 on VSS
   * - feed of a tile
     - only where the top's M6 straps cross the tile's M5 straps, 105 points a
       rail (``signoff/dsu_tile.ir_sources.toml``)
   * - load
     - the workload's activity at TT. Each SRAM draws the power that its
       Liberty gives plus 4 mW for analysis, and each tile a fixed 5.2 mW in
       the top's analysis

The cluster must place the block so that the chip's bumps land at these
positions, or the top's analysis has to be run again with the real ones. The
bump settings are in ``flow/top/settings.tcl``, and ``make top-ir-sources``
writes the feed points from them into
``signoff/vaquita_dsu.ir_sources.toml``. Static drops at TT, in percent of
0.7 V:

=============  =====  ===============  ===============  =======================
Level          Limit  VDD              VSS              Run
=============  =====  ===============  ===============  =======================
tile           1.0%   0.26% (1.78 mV)  0.28% (1.99 mV)  1.5 record      
top            2.0%   1.17% (8.19 mV)  1.76% (12.3 mV)  1.5 record
tile plus top  3%     1.42%            2.04%            ``make check-ir-total``
                                                        on both reports
=============  =====  ===============  ===============  =======================

The top's worst points are at SRAMs (``g_reorder[0]`` on VDD, ``g_reorder[3]``
on VSS). The workload power at TT (the testbench's sustained binary64 run,
``test=workload``, seed 8, 6,092 ns of activity with all four cores and then
with cores 0 to 2) is:

=====================================  ============  ===============
Part                                   Power (mW)    Run
=====================================  ============  ===============
one tile                               5.03          1.5 record      
the top's own cells                    18.1          1.5 record
four SRAMs, from their Liberty         20.0          1.5 record
SRAM allowance for analysis, 4 x 4.0   16.0          1.5 record
twelve tiles at 5.2                    62.4          1.5 record
block                                  116.5         1.5 record
=====================================  ============  ===============

Without the SRAM allowance, and with the tile's measured 5.03 mW, the block
draws about 98 mW. The activity comes from a run without cell delays, so glitch
power is left out, and the SRAMs and tiles count only what their Liberty and
the fixed figures state, so power and drop are estimates.

Scan
----

The block has five scan chains, each on one clock. Chain k (0 to 3) of the
top enters at ``scan_in[k]``, runs through chain k of tiles 0 to 11 in turn
and then through a strip of the top's own ``clk`` registers, and leaves at
``scan_out[k]``. Chain 4 holds the ``cfg_clk`` registers. The six flops of the
reset synchronizers are on no chain. The lengths are those of the chain file
of the layout of "1.5 record", and the scan shift simulation passed all five
chains on it.

=======  ===========  ========================================  ======
Chain    Clock        Flops                                     Total
=======  ===========  ========================================  ======
0        ``clk``      12 x 992 in the tiles, 3,210 in the top   15,114
1        ``clk``      12 x 992 in the tiles, 3,211 in the top   15,115
2        ``clk``      12 x 992 in the tiles, 3,210 in the top   15,114
3        ``clk``      12 x 993 in the tiles, 3,211 in the top   15,127
4        ``cfg_clk``  120 in the top                            120
=======  ===========  ========================================  ======

The kit's scan flops shift through an inverting output, so a chain may invert
what it shifts. The chain file gives each chain's order and inversion.

``scan_en`` selects shift in the scan flops and forces all clock gates open.
It must be 0 in the functional mode, and it must be set before the first shift
edge and held through the shift. Both sign-off modes hold ``scan_en`` constant
(0 in ``func``, 1 in ``shift``), so sign-off never times a change of it. The
flow times it instead, against ``clk`` at 1.111 ns, arriving 444 ps after the
ideal clock edge at the top's pin. Each tile's tree was built for ``scan_en``
at 780 ps at the tile's pin, which leaves about 340 ps for the top's wire
across the die (run record *Scan enable into the far tiles*). A change of
``scan_en`` at the functional period is therefore met in the flow but not
signed off, and the chip should switch it with the clocks at the shift period
or stopped.

Hand-off views
--------------

``make handoff-tile`` builds the tile through its finish stage and copies its
views into ``build/handoff/dsu_tile/``, and ``make handoff-top`` does the same
for the top into ``build/handoff/vaquita_dsu/``. Each target ends with a
read-back step that reads the level's LEF, Liberty and netlist together and
fails on any pin that they do not all share. Besides the views below, each
folder holds ``LEVEL.sdc`` as the finish stage wrote it (the flow's
constraints, with ``scan_en`` free, whose driving cells name the slow corner's
library), and the top's folder its DEF. The read-back also reads the mode
SDCs.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 12 24

   * - View
     - Tile
     - Top
     - Corner
     - Rests on
   * - GDS
     - ``dsu_tile.gds``
     - ``vaquita_dsu.gds``
     - none
     - the finished layout. The top's is merged with the tile's GDS, and its
       SRAMs are empty cells, because the kit's SRAM has no layout
   * - LEF abstract
     - ``dsu_tile.lef``
     - ``vaquita_dsu.lef``
     - none
     - the finished layout. The tile's blocks M1 to M5 whole. The top's
       blocks M1 to M7 whole, M8 and V7 to V8 under the grid's shapes only,
       and leaves M9 open beside its supply straps
   * - netlist
     - ``dsu_tile.v``
     - ``vaquita_dsu.v``
     - none
     - the finished layout, with scan chains stitched. The top's holds the
       tiles and SRAMs as instances
   * - SPEF
     - ``dsu_tile.spef``
     - ``vaquita_dsu.spef``
     - all corners
     - one extraction of the finished layout, since ASAP7 has one set of
       extraction rules. The top's holds the top's nets only
   * - SDC
     - ``constraints/dsu_tile.func.sdc``, ``constraints/dsu_tile.shift.sdc``
     - ``constraints/vaquita_dsu.func.sdc``,
       ``constraints/vaquita_dsu.shift.sdc``
     - by mode
     - the sign-off modes' constraints, ``func`` at 1.111 ns and 4.0 ns,
       ``shift`` at 10 ns, written from the finished layout with the clock
       references resolved to register pins (see below)
   * - scan chains
     - ``dsu_tile_scan_chains.txt``
     - ``vaquita_dsu_scan_chains.txt``
     - none
     - the chain order traced from the finished layout
   * - Liberty
     - ``dsu_tile_ss.lib``, ``dsu_tile_tt.lib``, ``dsu_tile_ff.lib``
     - ``vaquita_dsu_ss.lib``, ``vaquita_dsu_tt.lib``, ``vaquita_dsu_ff.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - the finished layout and its SPEF, each corner in a separate session,
       with the functional constraints less the port drivers
       (``constraints/LEVEL.views.sdc``). The top's also rests on the tile's
       Liberty of the same corner and on the kit's SRAM view, which is
       typical only, so paths through the reorder SRAMs are estimates, as
       its header says

Each mode's constraints are written by ``scripts/write_mode_sdc.tcl`` from the
finished layout and its SPEF, in a session with the slow and fast corners,
after the project's mode SDC has been read as sign-off reads it, with the
clock tree built. The port delays therefore count from a named register clock
pin, the one whose arrival is nearest the mean (in the tile
``g_engine[0].u_engine.divisor[11]$_DFF_P_/CLK``), and the files need neither
the sign-off command's helper nor the project's ``constraints/`` folder.
Driving cells are named without a library, so the files read at any corner.
Because the pin names are those of the final netlist, the files belong with
that netlist and are written again whenever the layout changes. The read-back
step reads each file at the fast corner without the helper, and fails on a
missing file, a ``source`` line, a name that matches nothing or a gap that
``check_setup`` reports. Sign-off picks the register again at each corner, so
slacks timed with these files can differ from its own by a few picoseconds.
The written files keep no comments, and the reasons for the budgets and
exceptions are in ``constraints/``.

The tile's views are those of its release, byte for byte (release 1.2 in the
900 MHz line, release 1.3 in the grade), which ``make check-release-sums``
and ``make grade-check-release-sums`` check against the sums kept in
``signoff/``. The top's views are those of the build of release 1.5. No
sign-off run reads the top's LEF or Liberty. The read-back step is their only
check.

The 1 GHz grade
---------------

The grade is a second implementation of the block with ``clk`` at 1.000 ns
(1 GHz) at SS. It has the same ports, pin windows, outline, layers, power
grid and bump positions as the 900 MHz block, and the same function with one
field more, ``SINGLE_ISSUE`` (``ISSUE_SHARE`` bit 16), with which software
caps the issue rate at one element a cycle (*Vaquita-DSU interface*, section
Register port). The sections above hold for it except where this one says
otherwise. ``make grade-handoff-tile grade-handoff-top`` writes its views into
``build/1ghz/handoff/dsu_tile/`` and ``build/1ghz/handoff/vaquita_dsu/``, with
the same files as the 900 MHz folders, read back the same way. Its mode SDCs
are written from the grade's constraints
(``constraints/vaquita_dsu_1ghz.*.sdc``). Its tile is release 1.3's, and the
tile's figures below come from run "1 GHz record", which signed that tile
off. The top's figures come from run "1.5 record" and the flow's reports of
the same layout.

The grade's top has west-edge pins of its own, with ``clk`` on M4 at
y = 80.268 and ``cfg_clk`` on M4 at y = 80.172. Its chain file puts 3,210,
3,211, 3,211 and 3,211 of the top's flops on chains 0 to 3, and 122 on
chain 4, two more than at 900 MHz for the register bit of ``SINGLE_ISSUE``
and its copy in the settings hold register.

The port budgets outside the block are unchanged: 500 ps on the core ports,
1.8 ns on the register port, 40% of the period on the reset and scan ports.
At 1.000 ns that leaves 467 ps inside a core port path. ``cfg_clk`` stays at
4.0 ns. ``scan_en`` must be set at least one shift period (10 ns) before the
first shift edge and held through the shift, and no change of it within a
functional cycle is supported at this grade (*Vaquita-DSU specification*,
section The 1 GHz grade).

==================================================  ==============  ==============
Clock figure of the grade's top (ps)                Slow corner     Fast corner
==================================================  ==============  ==============
mean ``clk`` arrival at the column's registers      447.7           286.4
``clk`` at the twelve tile clock pins               257.8 to 271.4  146.9 to 155.8
``cfg_clk`` at its registers (rising edge)          187.7 to 222.6  122.9 to 144.8
inside a tile, clock pin to registers               178.4 to 223.5
==================================================  ==============  ==============

The first two rows come from ``reports/clock_tiles.rpt`` of the grade top's
``finish`` stage, the third from its ``reports/clock.rpt``, and the last from
the grade tile's ``reports/clock.rpt``, all with extracted wires.

In run "1.5 record" the grade's worst port path meets its budget with
+60.5 ps of setup at SS (``res0_ready`` into the reorder buffer's output word)
and +11.0 ps of hold at FF (``req3_data[1]`` into the request queue). The
static drops at TT are 0.39% (VDD) and 0.32% (VSS) in the tile (run "1 GHz
record"), and 1.37% and 1.89% at the top, against 1.0% and 2.0%, so 1.76%
and 2.21% together against 3% (``make grade-check-ir-total``, run "clean
sign-off 7"). Flat timing across the hierarchy in the same run gives +38.1 ps
of setup at SS (inside a tile) and +5.9 ps of hold at FF (``scan_in[2]`` into
a tile's scan input). The block draws 132.5 mW in the workload at TT (run
"1.5 record"), 16 mW more than at 900 MHz.

Spare cells
~~~~~~~~~~~

The grade's top holds 422 spare cells in 51 groups, for a fix in the metal
layers alone. Each group stands in one row among the cells of the unit that
its name gives, with a ``TIELOx1_ASAP7_75t_R`` that holds every input of the
group low. The outputs are open. A group holds two ``NAND2x1``, two
``NOR2x1``, two ``INVx2``, a ``BUFx4`` and an ``AO22x1``, which serves as a
2-input mux with one of the group's inverters on its select. Fourteen groups
also hold an ``SDFHx1`` scan flop on the clock leaf beside it (``cfg_clk`` in
the register block, ``clk`` elsewhere). Its SI, SE and D are tied low, so it
stores 0 (``QN`` at 1) from the first edge on. The spare flops are on no
scan chain. All cells are ``_R`` flavour, and all 422 are unused. The table
lists each group's extent in the finished layout of "1.5 record", and is
written from its DEF by ``make grade-spare-table``.

.. include:: spares.rst

Known limits and open items
---------------------------

In run "clean sign-off 7", one ``make signoff`` from a fresh clone of
``ac62a78``, all four configurations ended ``SIGNOFF PASS`` with the release
bars and every own check passed. Its layouts are byte-identical to those of
run "1.5 record". Nothing is open. The limits that remain are these:

- The reorder SRAM is the kit's ``fakeregfile_128x64``, with a typical timing
  view only and no layout. Paths through it are estimates, and its cells in
  the top's GDS are empty, so the SRAM's layout must come from elsewhere
  before the GDS can be manufactured.
- Power and IR drop are estimates (see Power), and the IR analysis rests on
  the bump positions above.
- The kit has no antenna rules, so sign-off's antenna check has nothing to
  judge at either level, and the top's LEF carries no antenna figures.
- A change of ``scan_en`` at the functional period is not signed off (see
  Scan), and the 1 GHz grade does not support one (see The 1 GHz grade).
- A lone core that sends binary64 requests back to back sees 42 cycles on
  every element only while all of them are computed. With special operands
  mixed into its stream, later elements can take longer (*Vaquita-DSU
  interface*, section Latency).
- The flat timing did not run the TT corner, minimum pulse width, the slew,
  capacitance and fanout limits, or crosstalk.
- DRC is judged without the rules that stock ASAP7 blocks also break, and
  only on the windows that the sign-off command drew (36 of the tile's 64,
  205 of the top's 1,024).
- The top's nets that cross the tiles are no longer buffered against
  crosstalk, and no tool here measures crosstalk noise or the delay that it
  adds (run record *Buffers and area of the routed top*).
- The project's own floorplan check does not catch overlapping macros, which
  sign-off's placement check does (run record *Own checks on bad inputs*).
- The grade's worst port path, ``res0_ready`` into the reorder buffer's
  output words, carries two hold buffers.
- The grade's top has a VSS drop of 1.89% of its 2.0%, with the power grid of
  the 900 MHz line.
