Clean sign-off of commit 2ffdb92
================================

This run signs release 1.2 off: one ``make signoff`` in a fresh clone of
``2ffdb92``, with ``build/`` linked to an empty scratch folder
(``SCRATCH/build`` below)::

  ln -s SCRATCH/build build
  make signoff THREADS=8 SIGNOFF_CORES=8

It ran from 20:27 to 23:29 on 2026-12-21 (182 minutes). ``make signoff``
builds the tile, the base top and the ECO'd top to GDS with their hand-off
views, checks both levels' IR feed points, runs the whole sign-off of the
tile, the base top and the ECO'd top with the release bars (each with its own
``--out``), runs the own checks on the finished tile and base top and again on
the ECO'd top, and counts the cells that the base top's stages added. The
pending list was empty. From 20:27 to 21:20 CI ran beside it on six of the
machine's 15 cores.

Verdicts
--------

::

  check_views dsu_tile PASS: netlist 236 ports, LEF 236 signal and 2 supply pins, ... mode SDC func, shift
  check_views vaquita_dsu PASS: netlist 1010 ports, LEF 1010 signal and 2 supply pins, ... mode SDC func, shift
  check_views vaquita_dsu PASS: netlist 1010 ports, LEF 1010 signal and 2 supply pins, ... (the ECO'd top)
  tile IR feed points PASS, signoff/dsu_tile.ir_sources.toml matches the finished tile
  top IR feed points PASS, signoff/vaquita_dsu.ir_sources.toml matches the settings
  SIGNOFF PASS dsu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS vaquita_dsu_eco: 31 passed; not applicable: antenna, rebuilt, faults
  own checks passed
  check_floorplan: dsu_tile finish, 8 checks, 0 failed
  check_floorplan: vaquita_dsu finish, 14 checks, 0 failed
  check_floorplan: vaquita_dsu eco_finish, 14 checks, 0 failed
  own checks of the ECO'd top passed
  make signoff passed

=========================  ==========  ==========  ==================================
Step                       Minutes     Verdict     Main figures
=========================  ==========  ==========  ==================================
three levels to hand-off   9           built       hand-off files read back with the
                                                   mode SDCs
tile sign-off              22          PASS        +80.9 ps setup (SS), +9.2 ps hold
                                                   (FF), IR 0.28%
base top sign-off          66          PASS        +113.5 ps setup (SS), +11.7 ps
                                                   hold (FF), IR 1.17% and 1.76%,
                                                   115.9 mW, 7,891.8 um2 of cells
ECO'd top sign-off         59          PASS        +113.6 ps setup (SS), +11.7 ps
                                                   hold (FF), 197 cells added, 0
                                                   moved, record 20 of 20
own checks, tile and top   11          PASS        flat +80.9 ps setup, +9.2 ps hold;
                                                   IR total 1.42%, 2.04%
own checks, ECO'd top      14          PASS        flat +80.9, +9.2 ps; scan through
                                                   five chains; equivalence in 19 s
count of added cells       1           done        15,343 buffers and inverters in
                                                   the base top
=========================  ==========  ==========  ==================================

The lock check (the checkout's locked RTL, bench, model, cases and limits
against the locked copy) was not applicable in the tile's and the base top's
runs, because the locked copy was not yet beside the clone when they started.
It was put there at 21:48, before the ECO'd top's run, whose lock check
passed. On the same clone, ``signoff run --only lock`` of the tile's and the
base top's configurations, each with its own ``--out``, then passed too
(``SIGNOFF PARTIAL``, lock 3 of 3 items, as a run with ``--only`` ends).

Some lines of the ECO'd top's own checks (``make eco-own-checks``)::

  flat_timing func  SS setup       PASS  WNS 80.9 ps, ... 0 of 123300 endpoints failing
  flat_timing func  FF hold        PASS  WNS 9.2 ps, ... 0 of 123256 endpoints failing
  vaquita_dsu slvt_share_pct PASS  2.2% of 42355 cells (at most 32%), LVT 9.2%, RVT 88.7%, ...
  scan order chain 1  PASS  15123 flops hold their positions' bits
  scan order chain 4  PASS  120 flops hold their positions' bits
  scan flops     PASS  12961 scan flops, 6 reset synchronizer flops not counted, 0 plain flops
  ir_drop_total_pct VSS  PASS  2.04% (at most 3.0%), tile 0.28% and top 1.76%
  register_map: 1 of 12931 registers renamed

The four-state reset simulation passed on the patched RTL and on the ECO's
netlist (0 unknown control outputs in 429 core and 119 register cycles), and
the equivalence check of the ECO's layout netlist against the patched RTL
passed in 19 s. The base's own checks gave release 1.1's lines, with flat
timing of +80.9 ps setup at SS and +9.2 ps hold at FF.

The ECO'd top's frozen check and goals::

  PASS  frozen       7 of 7 items passed, 432 s
          note: placement: frozen.except allows 17 changes
          note: clock_tree: frozen.except allows 36 changes
  goals cells_added   197 (at most 400)
  goals cells_moved   0 (at most 0)
  PASS  crossings    8 of 8 items passed (synchroniser/tile_busy: 12 crossings)
  PASS  record       20 of 20 items passed

Its figures: 197 cells added, 17 removed, 0 resized, 0 moved and 427 nets
rerouted; +113.6 ps setup (SS) and +11.7 ps hold (FF); 42,355 cells placed
with 7,916.4 um2 of cell area; 835,773 um of wire; 115.96 mW; IR 1.17% and
1.76%; mutants 27 of 30 and 18 of 20, the five survivors as in the base top's
run; 99.75% of lines and 99.69% of branches.

The antenna check is N/A at every level because the kit's LEFs carry no
antenna rules. DRC ran on the windows that the sign-off command drew: 36 of
the tile's 64, 205 of the base top's 1,024 and 205 of 1,024 of the ECO'd top's.
Markers of the rules that stock ASAP7 blocks also break are not judged.

Against release 1.1 and the development build
---------------------------------------------

The tile's views (LEF, Liberty at SS, TT and FF), its finish DEF and GDS,
and the base top's finish DEF and GDS are byte-identical to those of the
build of release 1.1's commit ``59e6163`` that the ECO was developed on, and
so is every file of both levels' hand-off folders. Their SHA-256 sums begin:

======================================  ==================
File                                    SHA-256
======================================  ==================
``dsu_tile/abstract/dsu_tile.lef``      8ce77406850a321d
``dsu_tile/abstract/dsu_tile_ss.lib``   17707c23d5d462f8
``dsu_tile/abstract/dsu_tile_tt.lib``   9b5cc08c67d07e02
``dsu_tile/abstract/dsu_tile_ff.lib``   5631d7c910a213c9
``dsu_tile/finish/dsu_tile.def``        bf00881eaba00c2e
``dsu_tile/finish/dsu_tile.gds``        166a589aa4ac751a
``vaquita_dsu/finish/vaquita_dsu.def``  788e02da71d450b3
``vaquita_dsu/finish/vaquita_dsu.gds``  30d71721341410ad
======================================  ==================

Every file of the ECO'd top's hand-off folder (GDS, DEF, LEF, netlist, SPEF,
Liberty at three corners, mode SDCs, chain file) is byte-identical to that of
the development build that the runs "ECO record" and "ECO release bars"
signed off, and its LEF to the base top's. The base top's figures equal those
of release 1.1's clean run, and the ECO'd top's those that "ECO record" wrote
to ``signoff.csv``, which the record check compared.

CI
--

``.ci/run`` on a fresh clone of ``2ffdb92`` with an empty HOME, confined with
``taskset`` to six cores and at low priority beside this run, passed 11
steps, 0 failed, in 52 min 39 s. The ECO's function step took 1,048 s of it.

Not run
-------

No new user's build was made for this release. The picture
``doc/images/vaquita_dsu_routed.png`` was drawn from this run's ECO'd finish
DEF with ``flow/common/picture.tcl`` at 1,600 pixels, as the earlier one was
from the base top. Crosstalk is not measured at either top.
