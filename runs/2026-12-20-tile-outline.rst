Tile outline at four engines
============================

The tile's outline is sized from a placed tile with scan flops, after
placement repair, plus about 10% for the clock tree and hold buffers, at 54%
utilization. With ``ENGINES`` at 4 the first round's outline (78.624 x 69.120
um, sized for three engines) no longer applied, so we placed the tile once in
a trial outline of 86.832 x 73.440 um and sized the outline from that run.

Trial placement (``build/dsu_tile/place/reports/summary.rpt``)::

  core area (um2)            6112.40
  cell area (um2)            2941.84
  tap and fill area (um2)    27.03
  utilization (%)            48.6
  cells                      18319
  scan flops                 3969

The core then needs (2,941.8 x 1.10 + 27.9) / 0.54 = 6,044 um2. Its width must
be a multiple of 0.432 um and its height of 2.16 um, and the core is inset by
0.54 um at the sides and 1.08 um at the top and bottom. The height was chosen
together with the top's column (``2026-12-20-column-width.rst``), which came
out right at 35 rows of 2.16 um:

===============  ====================  ===================  ===========
Tile (um)        Core (um)             Core area (um2)      Utilization
===============  ====================  ===================  ===========
83.376 x 75.600  82.296 x 73.440       6,043.8              54.0%
===============  ====================  ===================  ===========

The tile is 193 x 0.432 by 35 x 2.16 um, an aspect of 1.10.

Placed again in that outline with the final flow:

========================  ================  ================
Figure                    Trial             Final
========================  ================  ================
outline (um)              86.832 x 73.440   83.376 x 75.600
cells                     18,319            19,027
cell area (um2)           2,941.8           2,974.1
utilization, placed       48.6%             49.7%
utilization, +10%         53.4%             54.6%
worst setup slack (ps)    +54.9             +43.2
========================  ================  ================

The tile RTL changed a little between the two runs (16,984 and 17,151 cells
after synthesis). The final run has 1% more cell area than the trial, because its setup repair
also rebuilds the scan enable tree (``2026-12-20-scan-enable.rst``). That puts
the estimate after the tree and hold repair 0.6 points over 54%, within the
point that the utilization check allows. The figure after routing is still to
be measured.

The bus pins keep to the lower half of the edge that faces the column (local
y 5.0 to 38.8 um, against a window up to 75.6 - 36.72 = 38.88 um), so in
tiles 2, 3, 8 and 9 they end 3.2 um short of the reorder SRAM.
