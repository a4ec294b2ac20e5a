Engines per tile
================

The plan sized the tile at 26,000 cells with three engines and left
``ENGINES`` open between 2 and 4 until the first synthesis. We synthesized the
first complete tile RTL at the slow corner for each count, with the units kept
as modules so that their cells could be counted. Scan flops were not yet in.

=======  ======  ===================================
ENGINES  Cells   Note
=======  ======  ===================================
2        12,306
3        14,587  planned count
4        17,598  nearest the 26,000-cell estimate
=======  ======  ===================================

An engine is about 2,000 cells (300 um2), and the operand file grows by about
380 cells with each read port. At three engines the count by unit was:

==========================  ======
Unit                        Cells
==========================  ======
engines, each               ~2,030
operand file                3,779
pre-normalizer              1,631
rounder                     1,414
tile control                  628
tile's own logic            1,044
==========================  ======

All three counts fall well short of the estimate. We set ``ENGINES`` to 4, the allowed value nearest the planned size.
It also raises the peak rate to 48/29 = 1.655 binary64 results a cycle, so the
sustained workload needs the engines only 72.5% busy instead of 96.7%.

The operand file was 30.4% of the tile's cell area at three engines. With four
it is 28.4% after synthesis (720.9 of 2,541.0 um2) and 26.8% placed, against
the limit of 35%, because the engines grow faster than its extra read port.

The RTL has changed since the first synthesis (the rounder's first stage and
two constant engine flops), so the tile now synthesizes to 17,151 cells at
four engines. The count by unit at both levels is in ``cells-by-unit.rst``.
