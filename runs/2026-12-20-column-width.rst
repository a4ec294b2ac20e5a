Column width and die
====================

The die is 4:1 with two rows of six tiles, 5.184 um channels between tiles and
beside the column, and an 8.64 um row channel. With a tile of Wt x Ht the die
is H = 2 Ht + 8.64 high and W = 4 H wide, and the column takes what the tiles
and channels leave of the width:

  C = 4 (2 Ht + 8.64) - 6 Wt - 4 x 5.184 - 2 x 5.184 = 8 Ht - 6 Wt + 3.456 um

So 2.16 um more tile height gives the column 17.3 um, and 0.432 um more tile
width takes 2.6 um from it. The floorplan script computes the column this way
and rounds it down to the 0.432 um grid.

The column holds the four reorder SRAMs (1,124 um2) and the top's own cells.
In the first round, with the tile at 98.928 x 82.08 um, the column was 66.5 um
wide and 75.1% full after placement, too full to take the clock tree and the
hold buffers. At four engines the tile needs about 6,044 um2 of core
(``2026-12-20-tile-outline.rst``), so its height decides the column. We took
the top's placed cells in the column (7,857 um2 with taps, from the final run)
as the load:

=========  =========  ========  ===================  ==================
Tile Ht    Tile Wt    Column    Column beside SRAMs  Column utilization
=========  =========  ========  ===================  ==================
73.44      85.536     77.76     10,969 um2           71.6%
75.60      83.376     108.00    16,136 um2           48.7%
77.76      81.216     138.24    21,569 um2           36.4%
=========  =========  ========  ===================  ==================

At 73.44 um the column is nearly as full as in the first round, and at
77.76 um a fifth of the die would be column. We chose 75.6 um. At that height a
wider tile would fill the column more, but only by leaving the tile under its
target: 85.536 um, for example, gives a column of 95.04 um at 55.9% and a tile
at 53.2%. We keep the tile at 54%, because that is a limit of the
specification, while the column's figure is a margin. The 49% column leaves
room for the tree, hold buffers and port buffers, which the routed top still
has to show.

Top floorplan report (``build/vaquita_dsu/floorplan/reports/floorplan.rpt``)::

  die                639.360 x 159.840 um (4.00:1)
  tile               83.376 x 75.600 um
  column             x 265.680 to 373.680 (108.000 um wide)
  channels           5.184 between tiles and beside the column, 8.640 between rows

Placed top (``build/vaquita_dsu/place/reports/column.rpt``)::

  column               x 265.698 to 373.680, 17259.8 um2
  SRAM area            1123.6 um2
  cells in the column  7856.9 um2 (taps included)
  column utilization   48.7%
  cells in channels    1022.8 um2

The core ports keep their windows at the quarter points of the narrower die:
cores 0 and 2 have their 230 pins each within x = 100.05 to 219.60 um (centred
at W/4 = 159.84) and cores 1 and 3 within 419.73 to 539.28 um (3W/4 = 479.52).
The 90 pins of the register port, clocks, resets and scan enter on the west
edge in the row channel. The top's M6 straps cross every tile at the same
local heights (VDD at 2.7 + 10.8k um, VSS at 8.1 + 10.8k um, k = 0 to 6), and
each tile takes 112 vias of each net from them.

The bump array that sign-off takes as the top's power sources was laid out for
a die at least 675 um wide. It has to be checked against the 639.36 um die.
