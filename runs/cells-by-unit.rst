Cells by unit
=============

Standard cells of each unit after synthesis (``cells_by_unit.rpt`` of the
synthesis stage) and after placement, from the final runs of 2026-12-20 with
``ENGINES`` at 4. Cells are assigned by their instance path, so the buffers
that placement adds at ports and on long nets count for the level itself.
Macros (tiles, SRAMs) and tap cells are not counted. In each table the first
cells and area are after synthesis, the second after placement, and the share
is of the placed cell area. Areas are in um2.

Tile (``dsu_tile``)
-------------------

======================  =========  =========  =========  =========  =========
Unit                    Cells      Area       Cells      Area       Share
======================  =========  =========  =========  =========  =========
engine 0                2,008      299.1      1,996      340.5      11.4%
engine 1                2,006      299.3      1,992      340.5      11.5%
engine 2                2,009      300.3      2,000      341.8      11.5%
engine 3                2,008      299.4      1,997      340.6      11.5%
operand file            4,187      720.9      4,185      798.3      26.8%
pre-normalizer          1,577      192.2      1,502      198.7      6.7%
rounder                 1,412      165.8      1,384      170.8      5.7%
tile control            665        84.8       650        91.4       3.1%
tile's own logic        1,279      179.2      3,321      351.4      11.8%
total                   17,151     2,541.0    19,027     2,974.1
======================  =========  =========  =========  =========  =========

SLVT cells are 4.3% after synthesis and 6.0% after placement.

Top (``vaquita_dsu``)
---------------------

======================  =========  =========  =========  =========  =========
Unit                    Cells      Area       Cells      Area       Share
======================  =========  =========  =========  =========  =========
reorder, core 0         5,309      1,068.2    5,369      1,250.6    14.5%
reorder, core 1         5,309      1,068.2    5,366      1,251.4    14.5%
reorder, core 2         5,309      1,068.2    5,370      1,251.0    14.5%
reorder, core 3         5,309      1,068.2    5,369      1,250.8    14.5%
return arbiter          3,958      691.3      3,947      810.9      9.4%
scheduler               1,482      209.3      1,456      233.4      2.7%
request queues (4)      2,330      499.4      2,264      584.2      6.8%
credits                 277        34.0       277        37.5       0.4%
register port           204        30.2       201        38.3       0.4%
settings crossing       211        31.8       210        37.8       0.4%
reset synchronizers     8          1.4        8          1.4        0.0%
top's own logic         25         3.2        16,969     1,896.4    21.9%
total                   29,731     5,773.1    46,806     8,643.7
======================  =========  =========  =========  =========  =========

SLVT cells are 0.5% after synthesis and 5.5% after placement. The reorder
units' synthesis figures leave out their SRAM (280.9 um2 each). The four
reorder units are 71% of the top's cells after synthesis (74% of the area),
which is the count by unit that the design review's finding R2 asked for. The
placed top's own logic is the buffers that placement adds: 12,774 from timing
repair, 3,663 for slew, load and wire length, and those on the ports.
