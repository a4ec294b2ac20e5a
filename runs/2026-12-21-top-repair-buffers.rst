Repair buffers of the placed top
================================

The top's placement repairs slew, load, wire length and setup after global
placement, and every buffer it adds must stand in the column or in the
channels, because the tiles are hard macros. We counted the
added cells of the placed top (``build/vaquita_dsu/place/vaquita_dsu.def``)
against its synthesized netlist with ``scripts/count_repair_buffers.tcl``:

::

  DEF_FILE=build/vaquita_dsu/place/vaquita_dsu.def \
  NETLIST=build/vaquita_dsu/synth/vaquita_dsu.v \
  LEF_FILES="$CELL_LEFS $SRAM_LEF build/dsu_tile/abstract/dsu_tile.lef" \
  openroad -no_init -no_splash -exit -threads 4 scripts/count_repair_buffers.tcl

The script has since been extended to every stage of a layout folder
(``LAYOUT_DIR`` in place of ``DEF_FILE``, ``make count-top-buffers``); see
``2026-12-21-top-buffer-recovery.rst``.

An added buffer or inverter is a repair buffer when its name is one that the
repair gives (``input``, ``output``, ``load_slew``, ``max_length``,
``rebuffer`` and a few more). Each one is traced back through the buffers in
front of it to the net that synthesis left, and that net is put in a group by
its driver and its loads: ports first, then tile pins, then the reset
synchronizers, and the column for what is left. The script stops on an added
register or macro, on a buffer with any other name, and on a buffer that no
tree accounts for.

Added cells
-----------

This placement (the top's place stage of the build that top sign-off 4 read,
commit ``621e479``) has 46,697 cells
(taps and macros left out), of which 16,707 are repair buffers.
``runs/cells-by-unit.rst`` (section Top) split an earlier placement of
46,806 cells into 12,774 buffers from timing repair and 3,663 for slew, load
and wire length, 16,437 in all besides the port buffers, so the two counts
agree in size.

::

  design vaquita_dsu: 29747 instances in the netlist, 55091 placed

  added kind                     cells
  repair buffers                 16707
  clock buffers                      0
  scan port buffers                  0
  tie cells                        259
  taps and end caps               8378
  rebuilt logic                     96
  netlist cells removed             96

No clock buffers and no scan port buffers exist yet, as expected before the
clock tree stage. The 96 rebuilt cells replace exactly the 96 netlist gates
that timing repair restructured, and 252 of the 259 tie cells are named
after the reorder SRAMs.

Buffers by net group
--------------------

=================  =====  =======  =======  =====  ========  =======  ===========  ==============  ============
Group              Nets   Buffers  Per net  Depth  Reach um  Column   Row channel  Column channel  Tile channel
=================  =====  =======  =======  =====  ========  =======  ===========  ==============  ============
issue buses        299    2,727    9.1      6.7    253       660      944          392             731
return buses       757    2,672    3.5      3.5    171       1,101    25           480             1,066
core ports         920    3,469    3.8      3.8    150       1,162    0            905             1,402
column logic       3,330  6,007    1.8      1.6    44        5,981    26           0               0
register, clocks   59     388      6.6      6.6    241       46       342          0               0
scan               53     1,413    26.7     3.8    189       1,249    163          1               0
reset              5      31       6.2      5.0    203       7        19           1               4
other              0      0
total              5,423  16,707   3.1
=================  =====  =======  =======  =====  ========  =======  ===========  ==============  ============

Depth is the most buffers in series from the driver to one load, and reach
the Manhattan distance from the driver to its farthest load, both averaged
over the group's nets. No buffer stands over a tile. The return buses include
``ret_ready``, and the register group holds the ``cfg_*`` ports and
``cfg_rdata``; the clock nets themselves have no buffers. By name the
buffers split as follows:

=================  =====  ===========  ===========  ==========
Group              Port   Slew, load   Wire length  Rebuffered
=================  =====  ===========  ===========  ==========
issue buses        0      1,140        441          1,146
return buses       0      638          49           1,985
core ports         323    124          292          2,730
column logic       0      15           0            5,992
register, clocks   42     246          0            100
scan               8      69           19           1,317
reset              1      13           1            16
=================  =====  ===========  ===========  ==========

The names only roughly give the step. The final setup repair inserted 1,952
buffers and removed 6,871, so most rebuffered trees date from the design
repair during timing-driven global placement, which grew the cell area by
29.7% according to the placement log. No hold repair runs at placement, and
no hold buffer was found.

What drives the count
---------------------

The buses that cross the tiles (issue, return and core ports) hold 8,868
buffers, 53% of the total. Every one of them stands in the column or in a
5.184 um channel, and the tile channels alone hold 3,199. Their spacing is
short. The median wire between two buffers is 40 um on the issue buses, 38 um
on the return buses and 36 um on the core ports, against a tile pitch of
84.7 um. A return net from a tile next to the column takes about one buffer,
while one from a farther tile takes about four, whether it crosses one tile
(``u_tile_1``: 3.9 per net) or two (``u_tile_0``: 4.2). The deepest return
chain has 8 buffers in series over 261 um. The issue buses add fanout, since
each bit goes to six tiles, and 58% of their buffers are placed for slew and
wire length rather than timing.

The column's own logic holds 6,007 buffers, 36% of the total. These are
fanout splits of short nets (12.5 loads per net, 44 um reach), almost all by
timing repair, for example two nets of 239 and 259 loads with 21 buffers
each. ``scan_en`` takes 1,224 buffers for its 13,995 loads (11.4 loads a
buffer), and the chain joins between tiles and to the scan ports take 189,
13 of them on the 564 um join from ``u_tile_5`` to ``u_tile_6``. Reset is not a factor
(31 buffers).

Note that placement estimates signal wires on M4 and M5 (``flow/top/place.tcl``),
whose resistance times capacitance per micron is about 1.8 times that of M6
and M7 in the kit's values, while the buses route on M6 and M7. Repeaters
sized for the slower layers stand closer together.

What would cut it
-----------------

From the counts, repeaters at planned positions would cut the most. With one
repeater at each channel that a bus passes, an issue bit would take three
(column channel and the two tile channels of its side), a return bit from a
far tile two, from a middle tile one, and a core port two (the tile channel
nearest its window and the column channel):

=================  =======  ====================  =========
Group              Now      Planned (estimate)    Fewer
=================  =======  ====================  =========
issue buses        2,727    900                   1,827
return buses       2,672    1,082                 1,590
core ports         3,469    1,840                 1,629
total              8,868    3,822                 5,046
=================  =======  ====================  =========

The return figure keeps the 122 buffers of the four tiles next to the column.
That would take the top from 16,707 to about 11,700 buffers. It assumes that one stage per tile
pitch (84.7 um on M6 and M7) meets slew and setup at 900 MHz, which the
repair's own trees do not show. Their longest segments are 100 to 117 um,
but their median is under half a pitch.

Stronger drivers in the column can save at most one stage per net whose
driver is there: 299 issue nets and 328 result outputs, so about 600
buffers. A register in the row channel would split the issue and return
paths, but it can only save the rebuffered share (1,146 and 1,985). It adds a
flop for every bit and a cycle to the 44-cycle bound, and the 1,581 slew and
length buffers on the issue buses would remain. The column's fanout splits
and the ``scan_en`` tree are not touched by any of the three.

Not checked
-----------

We did not run timing on the counted nets, so the share of each tree that
setup needs is known only from the buffer names. The planned-repeater figures
are estimates that no placement has tried. The 7,826 cells that the clock
tree and routing stages add (54,523 routed cells) were not counted, and those
are where hold buffers would appear. The script was seen to fail on a missing
DEF, named in a scratch folder outside the checkout (``SCRATCH``), and on a
buffer renamed to a name the repair does not use:

::

  count_repair_buffers: cannot read SCRATCH/buffers/missing.def
  count_repair_buffers: FAIL

  count_repair_buffers: buffer stray100 (BUFx3_ASAP7_75t_R) has no name of the repair
  count_repair_buffers: FAIL
