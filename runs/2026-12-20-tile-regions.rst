Placement regions inside the tile
=================================

The plan puts the pre-normalizer and rounder at the tile's pin edge, the
operand file in the middle and the engines beyond it, so that each read port
runs a short way to its engine. Left to timing-driven placement alone, the
four-engine tile comes out differently. The pre-normalizer sits at the pins,
but the rounder and the four engines share the middle and the far side, and
the operand file spreads over most of the tile:

==================  ============  ===========  ===========
Unit                Centre (um)   x, 10-90%    y, 10-90%
==================  ============  ===========  ===========
pre-normalizer      11.7, 22.1    5.9-16.7     11.5-32.8
rounder             42.6, 43.2    35.1-55.8    35.2-52.5
operand file        35.1, 34.5    10.1-66.1    8.8-59.0
engine 0            51.0, 42.8    22.6-78.3    22.0-69.0
engine 3            47.0, 45.2    31.6-61.0    28.8-62.2
==================  ============  ===========  ===========

(trial outline of 86.832 x 73.44 um, bus pins on the west edge at x = 0)

We tried the plan's arrangement as regions found by instance name in a scratch
run of the placement stage: the pre-normalizer and rounder in the west 22% of
the core, the operand file between 22% and 55% of the width, and each engine
in a quarter of the height of the east 45%. The tile's own logic and the
repair buffers stayed free. Fencing only the engines and the front end was
worse (+36.8 ps). With all five regions, three placements with different
seeds compare as follows:

=======================  =========  =========  =========  =============
Run                      Seed 1     Seed 2     Seed 3     Cell area
=======================  =========  =========  =========  =============
no regions               +43.2 ps   +81.8 ps   +50.5 ps   2,974-2,991
regions                  +53.5 ps   +62.7 ps   +56.0 ps   3,019-3,030
=======================  =========  =========  =========  =============

The regions give the same slack on average (+57.4 against +58.5 ps) and cost
1.5% of cell area, so the flow uses no regions. The worst paths lie inside an
engine (its quotient register through digit selection into the residual),
so where the engines sit beside the operand file matters little to them. Regions may be
worth another look once routing congestion at the operand file's read ports
can be measured.
