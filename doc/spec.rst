Vaquita-DSU specification
=========================

Vaquita-DSU is the shared vector floating-point divide and square-root unit of
a four-core cluster. Each of the processor's 24 clusters has one, placed
between its two core pairs. It takes binary64, binary32 and binary16 elements
from the four cores, computes them on twelve identical tiles of radix-4
recurrence engines, and returns each core's results in element order through
a reorder SRAM for that core. It is built in the ASAP7 PDK and closed at
900 MHz (1.111 ns) at the slow corner (SS, 0.63 V, 100 C), and again in a
1 GHz speed grade (see The 1 GHz grade).

What the cores and software see at the ports and registers is given in
``interface.rst``. This page gives how the block is built and the sizes and
margins behind it.

Levels
------

The block is hardened in two levels. The tile is a partition that is placed
twelve times, and the top holds the tiles, four SRAMs and its own logic.

=========  ================  ================================  ===========================
Level      RTL module        Contents                          Instances
=========  ================  ================================  ===========================
top        ``vaquita_dsu``   request queues, scheduler,        one
                             return path, reorder buffers,
                             register port
tile       ``dsu_tile``      pre-normalizer, operand file,     ``u_tile_0`` to ``u_tile_11``
                             ``ENGINES`` engines, rounder
=========  ================  ================================  ===========================

Tiles 0 to 5 form the north row and tiles 6 to 11 the south row, each numbered
from west to east. Tiles 0, 1, 2, 6, 7 and 8 are the west half. The tile
parameter ``ENGINES`` sets the number of engines (2 to 4 allowed) and is the one
sizing parameter of the block. It is 4, the value that came nearest the planned
tile size at the first synthesis (see Size below). The top instantiates the
tiles without overriding it.

Clocks and modes
----------------

=============  ===========  ========================================
Clock          Period       Domain
=============  ===========  ========================================
``clk``        1.111 ns     everything but the register port
``cfg_clk``    4.0 ns       register port and its registers
=============  ===========  ========================================

The two clocks are asynchronous. Only two things cross between them: the
settings (tile enables and issue shares, from ``cfg_clk`` to ``clk``) and a few
status bits (back to ``cfg_clk``). Both cross through two-stage synchronizers
with a four-phase handshake, and the data words are held steady while the
request is up, so no bus is ever sampled while it changes.

There are two modes. In ``func`` the clocks run at the periods above and
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and both clocks run at 10 ns.
Capture is timed in ``func``. Timing margins are 33 ps of setup uncertainty and
8 ps of hold uncertainty on both clocks, with 5% on-chip variation on cells
and nets, and 10% on the SRAMs, whose library has a typical view only.

Data flow
---------

An element goes through the block as follows.

#. Request queue. Each core's request enters a two-entry skid buffer in the
   center column. ``req<n>_ready`` comes from a register. A request is taken
   only when the core has a free reorder slot, and it takes the next slot
   (0 to 127) in order. Its tag is written into that slot's sideband.
#. Scheduler. A weighted round robin over the four cores picks up to two
   elements a cycle, one for each half of the block. Issue port W feeds the
   six west tiles and issue port E the six east tiles. A core issues at most
   one element a cycle. When the first pick takes the last turn of a round,
   the second pick opens the next round among the other waiting cores, so
   the end of a round leaves no issue port idle while other cores wait.
   Within a half, the element goes to an enabled tile with free operand-file
   entries, which the top tracks by credits. A tile that holds fewer elements
   than it has engines (at least five of its eight entries free, at four
   engines) has an idle engine and is preferred. Then comes a tile with at
   least three free entries, then any, each time the lowest index first.
   These three classes are cheaper to compare than a full "most free
   entries" search, which was on the scheduler's longest path.
#. Tile input. The issue bus (op, fmt, rm, both operands, core and slot, 144
   bits) is registered at the tile's edge.
#. Pre-normalizer. In two stages it unpacks the operands, checks NaN-boxing,
   classifies them, normalizes subnormals and forms the result exponent. It
   then writes the element into a free operand-file entry. Special operands
   (zero, infinity, NaN, a negative radicand, reserved codes) skip the engines.
#. Operand file. Eight entries of standard cells, with two write ports (issue
   and rounded result), one read port for each engine and one for return. An
   entry is held from issue until its result has been returned.
#. Engine. Each engine runs the radix-4 recurrence described below. A waiting
   entry is given to a free engine oldest first.
#. Rounder. Two stages shared by the engines. It resolves the final
   residual's sign and zero, selects Q or QM, normalizes, denormalizes an
   underflowing result, rounds by ``rm``, packs the format, sets the flags and
   writes the result into the entry.
#. Return. Each tile has its own return bus (value, flags, core and slot, 78
   bits) into a return register in the center. For each core one returned
   result a cycle is written into its reorder SRAM at its slot, with its flags
   into the sideband, and the tile's credit is given back.
#. Reorder and drain. For each core, the SRAM holds the 64-bit values and a
   sideband in standard cells holds a valid bit, the flags and the tag of each
   of the 128 slots. The head slot is read when it is valid and drains through
   a short output queue to ``res<n>``, one result a cycle.

Recurrence
~~~~~~~~~~

The engines use the minimally redundant radix-4 SRT recurrence shared between
division and square root, with on-the-fly conversion of the result, following
sections 2 and 3 and Figures 1 and 7 of *A fast low-power shared division and
square-root architecture* (the reference paper on GST and SRT division and
square root). We use the SRT form, which needs no prescaling. Quotient digits
are taken from {-2, -1, 0, 1, 2}. The residual is kept in carry-save form, and
each digit is selected from a truncated estimate of it and three bits of the
divisor (or of the partial root). The converter keeps Q and QM = Q - ulp, so
the negative digits and the final correction need no carry-propagate adder.
Square root uses the same residual path, with its root multiple formed from Q
and QM.

The residual starts at x/4, so a quotient lies in (1/8, 1/2) and its leading
one is at 2^-2 or 2^-3. The result needs its significand, a round bit and
those two leading positions, so the counts are:

==========  ===============  ==========  ===============
Format      Significand      Iterations  Engine cycles
==========  ===============  ==========  ===============
binary64    53 bits          28          29
binary32    24 bits          14          15
binary16    11 bits          7           8
==========  ===============  ==========  ===============

The extra cycle is the operand load. For example, 1.0f/3.0f gives the quotient
1/6, whose leading one is at 2^-3. Fourteen iterations give bits down to 2^-28,
which hold the 24 significand bits and the round bit, so the result rounds to
``0x3EAAAAAB`` in RNE. With thirteen iterations the round bit is lost and the
result is ``0x3EAAAAAA``.

Each iteration (digit selection, multiple select and carry-save add) must fit
in one cycle. Splitting it would add 28 cycles to a binary64 element and break
the latency limit. The last iteration writes the engine's staging register
directly, and the next element is loaded in the following cycle, so an engine
that always has work delivers one binary64 result every 29 cycles.

Latency
~~~~~~~

The planned binary64 latency without contention, from the edge that takes the
request to the first edge with ``res<n>_valid`` at 1, is 41 cycles against a
limit of 44.

=============================================  ======
Step                                           Cycles
=============================================  ======
skid buffer and scheduler into issue register  1
issue bus into the tile's input register       1
pre-normalizer and operand-file write          2
engine, binary64 (load and 28 iterations)      29
rounder and entry write                        2
tile return register and center return         2
SRAM write and valid, head read, read data     3
output register to ``res<n>_valid``            1
total                                          41
=============================================  ======

The RTL measures 42 cycles in the testbench's latency run, one more than
planned. The two cycles left under the limit are held for a register stage
that timing closure may need on a long wire (the issue and return buses cross
up to three tiles).

Throughput
~~~~~~~~~~

The sustained workload must reach 0.4 binary64 results a cycle for each engine
per tile, which is 1.2 at the planned three engines and 1.6 at the four engines
that the first synthesis chose. The 48 engines give at most 48/29 = 1.655 a
cycle, so every engine must be busy at least 96.7% of the time once the
pipeline has filled, and an engine may never idle between elements.

An element holds its entry for about 36 cycles (pre-normalizer 2, engine 29,
rounder 2, return and credit 3), so eight entries let a tile start up to
8/36 = 0.22 elements a cycle, against the 4/29 = 0.138 that its engines take.
With several cores sending, issue (two a cycle), return writes (one a cycle
for each core) and drain (one a cycle for each core) all exceed the demand.
A lone core is limited by its own ports to one result a cycle. At one request
a cycle it uses every return write and drain cycle of its core, so when two of
its results return in one cycle, as a special operand's can, the rest of its
stream falls a cycle behind (*Vaquita-DSU interface*, section Latency).

The rate holds for any two or more cores that keep binary64 elements waiting
at equal shares. At reset shares and one request a cycle from each core, two
or four cores get 1.655 results a cycle and three cores 1.654. A core issues
at most one element a cycle, so with unequal shares a core with a larger
share can be left issuing alone for part of each round, and the proportions
can hold the rate lower. The testbench's workload run measures four cores and
three cores and reports the smaller figure.

Reorder buffers
~~~~~~~~~~~~~~~

Each core has a 128-slot reorder buffer. Its values sit in a 1R1W 128x64 SRAM
(the kit's ``fakeregfile_128x64``, behind the wrapper ``dsu_sram_128x64``).
Its sideband holds 17 bits a slot: the valid bit, which is on the ungated
clock and reset, and the flags and tag, which need no reset and sit in rows
gated by their own write enables. The tag is written when the request is
taken and the flags when the result returns, so each row has two gates. A slot
is freed when its value is read at the head.

Clock gating
~~~~~~~~~~~~

Clock gates sit behind the wrapper ``dsu_clock_gate`` (one kit ICG cell), one
for each engine datapath, each operand-file entry and each sideband row and
field. They gate data registers only. Valid, busy, pointer and credit state
stays on the ungated clock, because a synchronous reset cannot reach a
register whose gate is closed. Every gate's enable also includes its domain's
reset, and ``scan_en`` forces every gate open.

Resets
------

``rst_n`` (core domain) and ``cfg_rst_n`` (register domain) are active low.
Each passes through a two-stage synchronizer of plain flops, in assertion as
well as in release, and the synchronized reset is used synchronously by all
logic of its domain. The handshake outputs of a domain are ANDed with the
synchronizer's output. The reset of the logic and the fall of the handshake
outputs therefore happen at the same edge, so no port takes a transfer while
the logic behind it is in reset, and no output changes between clock edges.
We do not use asynchronous assertion, because a handshake output that falls
at any phase of the clock can reach a running core's registers inside their
setup window. There are no asynchronously reset flops in the block, which
also suits the kit, whose scan flops have no asynchronous reset.

The tiles get the core-domain reset from a register in the top and register
it once more on entry. The top opens its request ports no earlier than eight
cycles after its own release, so every tile is out of reset before its first
element arrives.

A reset of one domain alone leaves the other running:

- ``rst_n`` alone discards every element in flight, from the skid buffers to
  the output queues. The settings that the core domain holds are reset too,
  so its request ports stay closed until it has loaded them again. Without
  this, a tile that software has disabled (a faulty one, say) would get work
  in the cycles that the settings take to cross again. The first transfer
  that the core side sees after its reset may have been loaded before a write
  made during the reset, so the core side acknowledges it without taking it.
  The register side reloads its hold register only after that acknowledge, so
  the next transfer, which the core side takes, holds every write made before
  the release. If the register domain is itself in reset when the core domain
  leaves reset, the core domain loads the reset values instead.
- ``cfg_rst_n`` alone returns the registers to their reset values. The core
  domain keeps the settings it holds until the register domain is out of
  reset and its reset values cross.

Scan
----

Every flip-flop except those of the reset synchronizers is a scan flop, and
every scan flop is on a chain except the spare flops of the 1 GHz grade's top
(see The 1 GHz grade below). The reset synchronizers stay plain because no
scan flop of the kit has an asynchronous reset. The spares are held for a
later metal-only fix, which may put one on a chain or use it as a plain flop,
so they carry the prefix ``spare_``, take their SI, SE and D from a tie cell,
and are left off the chains. The scan check counts both kinds and fails on
any other flop that is off the chains. Each
tile has four chains with declared ports (``scan_en``, ``scan_in[3:0]``,
``scan_out[3:0]``). The top joins chain k of the twelve tiles in turn with a
share of its own ``clk`` registers into top chain k (0 to 3), and its
``cfg_clk`` registers into chain 4, so each chain runs on one clock. The
tile's chains are stitched by location after placement. The top's are
stitched after its clock tree, with the flops of one clock leaf in a row, so
that a link between two flops of one leaf needs no hold buffer.

Tile busy status (release 1.2)
------------------------------

Release 1.2 adds one read-only register, ``TILE_BUSY`` at ``0x10``, so that
software that disables a tile can tell when the tile has finished what it
holds (``interface.rst`` gives the register and the procedure). In the core
domain a flop per tile, ``tile_busy[t]``, loads ``credit[t] != 8`` every cycle
and is cleared by the core reset. Each bit crosses to the register domain
through its own ``dsu_sync`` (``g_busy[t].u_busy_sync``), whose two flops
reset to 1, and the read mux of ``dsu_regs`` returns the twelve bits. That is
12 core-domain flops, 24 synchronizer flops, twelve compares and one more word
in the read mux.

The change is made as a functional ECO on the routed top of release 1.1, as it
would be after sign-off, and the tile does not change. ``rtl/``, the flow's
scripts, settings and constraints stay as released, so ``make`` rebuilds the
1.1 top unchanged. The RTL and bench changes are patches (``eco/rtl.patch``
and ``eco/tb.patch``) that make applies to copies under ``build/``. The ECO
itself is a scripted stage on the finished 1.1 database (``flow/eco/``):

1. ``logic``: the patched RTL is synthesized by the project's synthesis script
   into a folder of its own. Registers are matched to the base by name; the
   inputs of registers whose next state reads a new register are the changed
   ones. Their fan-in cones are taken into the database under new names, with
   their inputs joined to the base's nets (or a buffered copy of them near the
   cone), and where the base already inverts a register's output, that
   inverter is used. Gates left driving nothing are swept. New flops are the
   kit's scan flops, as the base's are after its floorplan.
2. ``place``: each new cell starts at the register of its cone, in the column
   beside the credit counters and the register block, and is legalized with
   every base cell locked. Each new flop joins the clock leaf of the nearest
   base flop on its clock, and the flops go into the scan chain of their
   clock ahead of the nearest base flop of that chain: the busy flops on a
   core chain, the synchronizers on chain 4, so no chain ends on a
   synchronizer's first stage. The chain file is written again.
3. ``route``: repair at the slow and fast corners with the base cells kept as
   they are, then incremental global and detailed routing of every net on an
   added cell.
4. ``finish``: the top's own finish script (fill, parasitics, netlist, chain
   file, merged GDS), followed by the views and mode SDCs as for the base.

The ECO'd top has its own sign-off configuration,
``signoff/vaquita_dsu_eco.toml``, with the top's limits, the patched RTL and
bench, the twelve new crossings and a ``[frozen]`` table against the base's
finish DEF, which keeps ports, pins, pin order, outline, placement and the
clock tree, less the cells that the ECO removes and the tree's new sinks. Its
own goals are no base cell moved and at most 400 cells added.

Floorplan
---------

The outline is 4:1, with its height set by the gap between the two core pairs,
which the cluster floorplan takes from the block's size.
Tiles sit in two rows of six. The top's control column, which also holds the
four SRAMs, runs at full height between the third and fourth tiles of each row.

Tile size
~~~~~~~~~

The tile's outline is sized from the cell area of a placed tile with scan
flops, after placement repair, plus about 10% for the clock tree and hold
buffers, at 54% utilization. The plan estimated a tile of 26,000 cells at
about 3,500 um2 after synthesis, growing by 11 to 13% for scan and 8 to 24%
for placement, tree and repair to about 4,400 um2 placed, or 98.9 x 82.1 um at
54%. The tile came out smaller (see Size below). Placed with four engines it
had 2,942 um2 of cells and 28 um2 of taps, which first gave a core of

  (2,942 x 1.10 + 28) / 0.54 = 6,044 um2.

Routed in that core (83.376 x 75.6 um), the tile reached only 51.9%, because
the tree, hold and routing repair added 4.9% of cell area and not 10%. The
outline was therefore sized again from the routed tile's 3,106 um2 of cells
and 28 um2 of taps:

  (3,106 + 28) / 0.54 = 5,804 um2.

The width must be a multiple of 0.432 um and the height of 2.16 um, so that
mirrored copies stay on the routing tracks. We kept the height, so that the
die, the top's M6 strap rows and the bump array stay where they were, and
narrowed the tile. It is 79.488 x 75.6 um (184 x 0.432 by 35 x 2.16), with a
core of 78.408 x 73.44 um (5,758 um2) inset by 0.54 um at the sides and
1.08 um at the top and bottom.

Die size
~~~~~~~~

With a tile of Wt x Ht, 5.184 um channels between tiles and beside the
column, and an 8.64 um row channel, the 4:1 die is H = 2 Ht + 8.64 high and
W = 4 H wide. The column takes what the tiles and channels leave:

  C = 4 (2 Ht + 8.64) - 6 Wt - 6 x 5.184 = 8 Ht - 6 Wt + 3.456 um.

Each 2.16 um of tile height gives the column 17.3 um, so the tile's aspect
sets the column. The column holds the four SRAMs (1,124 um2) and the top's own
cells (about 7,900 um2 placed, with taps).

=========  =========  =========  ===================
Tile Ht    Tile Wt    Column     Column utilization
=========  =========  =========  ===================
73.44      82.512     95.90      57.3%
75.60      79.488     131.33     39.8%
77.76      76.464     166.75     30.1%
=========  =========  =========  ===================

We use 75.6 um. A lower tile would narrow the column, and with it the M6 and
M7 tracks that the core ports and tile buses need where they enter it. The die
is 639.36 x 159.84 um, exactly 4:1. Every channel is at most 10 um wide and
holds only top-level repeaters, tap cells and port buffers.

Placement of the tiles and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ===================================================
Item                         Place
===========================  ===================================================
tiles, west half             mirrored (MY) so that their bus pins face the column,
                             south row also flipped (MX)
tiles, east half             R0, bus pins facing the column, south row MX
tile bus pins                on the tile edge that faces the column, on M4
tile clock, reset and scan   middle of the tile edge that faces the row channel
SRAM of core 0, 1, 2, 3      north-west, north-east, south-west and south-east
                             corners of the column, pins facing its middle
core 0 and 1 ports           north edge, each within 120 um centred at x = W/4
                             and 3W/4
core 2 and 3 ports           south edge, mirrored
register port, clocks,       west edge
resets, scan
===========================  ===================================================

Core ports reach the column over the tiles on M6 and M7, with a port buffer in
the nearest channel and the first register in the column. Tile buses cross
the tiles on M6 and drop into the channel at the tile's pin edge. At the
column's west boundary about 1,300 wires cross (issue 288, return 474, core
ports 458 and control) a height of 160 um where M6 has about 2,500 tracks, so the top's
M6 power straps are kept sparse there. Inside the tile, the pre-normalizer
and rounder sit at the pin edge, the operand file in the middle of the height
and the engines beyond it, so each read port runs a short way to its engine.

Tiles route signals on M1 to M5 and the top on M1 to M7.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge. A trunk runs along the row channel to the
column. From there balanced branches reach the column's registers and the
twelve tile clock pins, with each tile's own insertion delay subtracted, so
that the registers at both ends of a tile bus are clocked together.
``cfg_clk`` has its own small tree in the column.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The tile grid has M1 and M2 rails and M5 straps, which are its supply pins.
The top adds M6 straps that join the tiles' M5 straps, and M7, M8 and M9 above.
The chip feeds the block from bump sites on a 50 um array for each rail, the
VDD and VSS arrays offset by 25 um, and these are the top's power sources.

The static drop limit of 3% (18.9 mV at 0.63 V) is shared between the levels,
because their drops add: 1.0% for the tile and 2.0% for the top, with 4 mW for
each SRAM. The tile's M5 straps are fed in the top only where M6 straps cross
them. The current that flows along M5 between two crossings drops voltage in
neither a tile analysis fed over its whole straps nor a top analysis that
stops at the crossings. For example, at 3 ohm/um, 15 uA/um and crossings 27 um
apart, that is 3 x 15e-6 x 27^2 / 8 = 4.1 mV, or 0.65%. The top's M6 strap
positions are therefore fixed before the tile is hardened, and the tile's IR
analysis is fed only at those M5 crossings, in each orientation used.

The SRAMs are the densest loads of the top. Each draws its 4 mW for analysis
on top of its own power in the workload, about 9 mW in all, through M4 pins
along its length. Each SRAM therefore has a grid of its own over its
footprint: M5 straps 0.312 um wide, a pair every 1.08 um, take the place of
the column's M5 straps there, and two M7 pairs bring the supply from M8
straight down onto the M6 straps above it. M6 keeps the spacing that it has
over the tiles, because the west SRAMs stand where the tile buses cross into
the column on M6. The column's north and south strips lie up to 50 um from the
nearest bump row of a rail, so the column has M7 straps every 2.7 um and M8
pairs every 5.4 um, and M9 is 2.0 um wide everywhere.

Targets
-------

==========================================  ===========  ==========================
Target                                      Limit        Measured by
==========================================  ===========  ==========================
clock, ``clk``                              1.111 ns     sign-off, every corner
binary64 latency without contention         44 cycles    testbench latency run
sustained binary64 results a cycle          0.4 x        testbench workload run
                                            ``ENGINES``
tile utilization                            54%          own script
channels between partitions                 10 um        own script
SLVT share of cells, each level             32%          own script
static IR drop, tile plus top               3% a rail    sign-off and own script
operand file share of tile cell area        35%          own script
timing exceptions on operand-file paths     none         own script
tile outline, frozen at RTL freeze          6,010 um2    sign-off
top outline, frozen at RTL freeze           102,200 um2  sign-off
==========================================  ===========  ==========================

Size
----

The tile was estimated at 26,000 cells with three engines. The first synthesis
counted 12,306 cells with two engines, 14,587 with three and 17,598 with four
(each engine is about 2,000 cells), so ``ENGINES`` is 4, the value nearest the
estimate within the allowed 2 to 4. The top's own cells were estimated at
15,000, and at about 24,000 after the design review, because the reorder
sideband alone (8,704 flops and the head read muxes) is about 13,000 cells.
The first synthesis counted 29,789.

The planned sizes were then corrected from the trial synthesis with
``ENGINES`` at the top of its range, and the limits follow them:

=========  ==========================  ==========  ===========  ===========
Level      Estimate                    Planned     Synthesized  Cell limit
=========  ==========================  ==========  ===========  ===========
tile       26,000 (three engines)      17,200      17,151       34,400
top        15,000 (24,000 reviewed)    30,000      29,731       60,000
=========  ==========================  ==========  ===========  ===========

The tile's figure comes from the engines-per-tile run (four engines, since
each engine is about 2,000 cells and three would leave the tile at 14,587).
The top's comes from the count by unit, in which the four reorder units are
71% of the cells. Both counts are in ``runs/cells-by-unit.rst``. The cell
limit is twice the planned size, because synthesis settings alone move the
count by about half. The tile's outline is sized from the placed tile, as
described above.

The 1 GHz grade
---------------

Release 1.3 adds a second implementation of release 1.2's function beside
the 900 MHz line, with ``clk`` at 1.000 ns at SS. Its RTL is ``rtl/`` with
``eco/rtl.patch`` applied and its bench the patched bench, as for the ECO, but
both levels are synthesized and laid out anew, so ``TILE_BUSY`` is native
logic there. Every other limit stays as above: 33 ps and 8 ps of uncertainty,
5% OCV, 500 ps of delay outside each core port, 1.8 ns each way at the
register port on ``cfg_clk`` at 4.0 ns, shift at 10 ns, the outlines,
column, channels, pin windows and power grid of release 1.2, and the IR and
SLVT shares. The 900 MHz line keeps its constraints, scripts and outputs, and
``make check-release-sums`` holds its outputs to release 1.2's. The grade has
constraint files of its own (``constraints/*_1ghz*.sdc``), settings of its
own that each level reads after its 900 MHz settings
(``flow/*/settings_1ghz.tcl``), and builds in ``build/1ghz``.

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

==========================  =========  ==========  ===========================
Path                        900 MHz    1 GHz       Note
==========================  =========  ==========  ===========================
core port path, inside      578 ps     467 ps      period less 500 and 33
tile bus into a tile        658 ps     547 ps      the SDC's 420 unchanged
tile bus out of a tile      778 ps     667 ps      the SDC's 300 unchanged
register port, inside       2167 ps    2167 ps     ``cfg_clk`` unchanged
crossing bound              1111 ps    1000 ps     one core period
==========================  =========  ==========  ===========================

The tile's budgets for its buses are set by the wires in the top, not by the
period, so they stay at 420 ps in and 300 ps out. The recurrence keeps one
radix-4 iteration a cycle and binary64 latency stays at 42 cycles.

Sign-off does not time a change of ``scan_en`` at any period, in either line.
Every mode file of both levels (``constraints/*.func.sdc`` and
``constraints/*.shift.sdc``) sets it by case analysis, to 0 in ``func`` and 1
in ``shift``, and these are the only modes of every sign-off configuration and
of the hand-off's mode SDCs. Only the flows time it, at the functional period,
because they read one SDC with ``scan_en`` free. The chip must therefore
switch ``scan_en`` with the clocks at the shift period or stopped. At
1.000 ns the top cannot bring it to the far tiles' clock gates within a
functional cycle (the gates' test enables have 64 ps of setup and are clocked
about 120 ps before the tile's registers), so the grade does not claim a scan
enable that switches within a functional cycle. The grade's tile still repairs
``scan_en`` as arriving 480 ps after its registers' clock, which is what
release 1.2's top delivers to the farthest tile at the grade's budget plus
70 ps. The grade's top times it from its mean clock arrival, the earliest
that its SDC's minimum allows.

Spare cells
~~~~~~~~~~~

The grade's top has 422 spare cells for later metal-only fixes, about 1% of
its cells, in 51 groups of eight gates with a tie cell each: two NAND2, two
NOR2, two inverters, a buffer and an AO22, which serves as a 2-input mux with
one of the group's inverters on its select, since the kit has no mux. Fourteen
of the groups also hold an SDFHx1 scan flop. The groups stand among the cells
of the scheduler (8), the register block (4), each reorder unit (7 each) and
the return arbiter (11), and are created after global placement. The logic
spares and tie cells are dont_touch. The flops are not, so the clock tree
builder takes them as sinks: those of the register block on ``cfg_clk``, the
others on ``clk``. ``integration.rst`` lists them by kind and place. The
grade's tile has no spares, which keeps its utilization at the target.

Single issue (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``SINGLE_ISSUE``, bit 16 of ``ISSUE_SHARE``, to the grade's
top, for power capping (*Vaquita-DSU interface*, section Register port). With
the bit at 1 the scheduler issues only its first pick each cycle. The change
is a metal-only ECO on the grade's routed top of release 1.3, which make
rebuilds and holds to ``signoff/release_1.3_1ghz.sha256`` before the ECO
starts from it. The RTL and bench changes are ``eco/single_issue/rtl.patch``
and ``eco/single_issue/tb.patch``, applied over release 1.2's patches. The
900 MHz line and the grade's tile keep release 1.2's function.

The ECO uses 20 of the 422 spares and changes only connections. No cell is
added, removed, moved or resized, and the fill stays.

================================  ==================================  =====================
Logic                             Spares                              Group
================================  ==================================  =====================
register bit, write and reset     SDFHx1, AO22x1, INVx2               ``spare_regs_0``
port buffer of ``cfg_wdata[16]``  BUFx4                               ``spare_regs_0``
read-back into ``rdata_q[16]``    AO22x1, as an OR beside the ID bit  ``spare_regs_3``
hold register bit                 SDFHx1, AO22x1, INVx2               ``spare_regs_1``
core copy, load and clear         SDFHx1, AO22x1, NOR2x1, INVx2       ``spare_scheduler_0``
second pick held off, west        NAND2x1, NOR2x1, INVx2              ``spare_scheduler_2``
second pick held off, east        NAND2x1, two NOR2x1, two INVx2      ``spare_scheduler_5``
================================  ==================================  =====================

Synthesis builds each half's issue enable as one AO32 gate, with a term for
the first pick and one for the second. The ECO holds off the second pick's
term at its early inputs, the ready flags and ``lone_west``, which arrive 60
ps and more before the pick terms, so the issue paths keep their length. The
used spare flops keep their names and stay off the scan chains: chaining them
would rewire base cells' scan inputs and change the chain files that test
integration holds. ``cfg_wdata[16]``, unread before, runs about 270 um from
its west-edge pin to the register block on M6 and M7, with the group's BUFx4
as its port buffer at the far end.

Three faults mended, both tops built again (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends the tile choice at four engines, the last turn of a round
and the settings load after a core-domain reset, as Data flow, Throughput and
Resets above describe. The RTL and bench changes are patches in
``eco/top_fixes/``, over release 1.2's patches in the 900 MHz line and over
release 1.4's in the grade. Both tops are built again from synthesis on their
patched copies, with the flow, floorplan, grid and constraints of release
1.4, so the grade's top holds its 422 spares again, none of them in use. The
tiles do not change. The changes reach the scheduler's pick logic and the class compare
for each of the twelve tiles, far more logic than the earlier ECOs changed,
and a top takes about two minutes from synthesis to GDS, so we built the
tops again rather than make a third ECO. The ECOs of releases 1.2 and 1.4
describe how those releases were made. Their stages are outside the build
from release 1.5 on and run at commit ``4dc0e02``.
