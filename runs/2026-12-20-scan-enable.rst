Scan enable into the far tiles
==============================

The flow's constraints leave ``scan_en`` free, so that shift paths also get
hold repair, and they give it the scan budget of 40% of the period as input
delay. Placement therefore times ``scan_en`` at 1.111 ns, although sign-off
holds it at 0 in the functional mode and times it only in shift, at 10 ns.
In the first round this cost the top 24 ps. With the four-engine tile the top
missed by 109 ps, all of it on ``scan_en`` into eight tiles:

::

  Endpoint                               Delay   Delay   Slack
  u_tile_5/scan_en (dsu_tile)           672.27  781.13 -108.86 (VIOLATED)
  u_tile_11/scan_en (dsu_tile)          672.39  780.93 -108.54 (VIOLATED)
  u_tile_10/scan_en (dsu_tile)          673.34  750.91  -77.57 (VIOLATED)
  u_tile_4/scan_en (dsu_tile)           673.48  750.68  -77.20 (VIOLATED)
  u_tile_9/scan_en (dsu_tile)           674.73  714.23  -39.50 (VIOLATED)
  u_tile_3/scan_en (dsu_tile)           674.82  714.04  -39.22 (VIOLATED)
  u_tile_6/scan_en (dsu_tile)           671.77  691.82  -20.06 (VIOLATED)
  u_tile_0/scan_en (dsu_tile)           671.86  691.49  -19.63 (VIOLATED)

The path to ``u_tile_5`` has 444 ps of input delay, 337 ps across the die in
ten large buffers, and 406 ps of setup at the tile's pin.
The top's share is about as short as repeated wire gets over 600 um, so the
fault was in the tile. There ``scan_en`` reached the 4,000 scan flops and clock
gates through eight levels of buffers in 321 ps, followed by 82 ps of setup at
the flop. The tile's own budget (444 ps of input delay) left that path 230 ps
of slack, so its setup repair had no reason to make the tree any faster.

We did not change the constraints. The tile's placement stage now repairs
setup with ``scan_en`` arriving at 780 ps (``scan_enable_arrival`` in
``flow/tile/settings.tcl``): the SDC's 444 ps plus about 340 ps for the top's
wire. The repair then rebuilds the tree, and the stage reads the SDC again
before its reports, so the tile's figures and views keep the real budget.
After the change ``scan_en`` reaches the flops in 202 ps through nine SLVT
stages, and the tile's view gives 277 ps of setup at the pin.

========================================  ========  ========
Figure                                    Before    After
========================================  ========  ========
tile, ``scan_en`` to flop SE pin (ps)     321       202
tile view, ``scan_en`` setup (ps)         406       277
tile worst setup slack (ps)               +55.9     +43.2
tile cell area (um2)                      2,953.3   2,974.1
tile SLVT cells                           2.4%      6.0%
top worst setup slack (ps)                -108.9    +15.7
top total negative slack (ps)             -490.6    0
top cells                                 46,711    47,596
========================================  ========  ========

The tile's worst slack fell by 13 ps and its cell area grew by 0.7%. The top's
worst functional path was then ``res1_valid`` at +89.9 ps, so ``scan_en`` into
``u_tile_5`` stays the top's worst path. With the scheduler's later RTL the
top places at +21.9 ps on the same path, and its worst functional path is a
request queue's ``in_flight`` count at +52.1 ps.

This remains a flow setting that stands in for a budget. If the constraints
come to give ``scan_en`` a functional budget that sign-off accepts, the setting
can go. Hold on ``scan_en`` is not timed yet, as there is no clock tree.
