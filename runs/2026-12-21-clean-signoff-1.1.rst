Clean sign-off of commit 59e6163
================================

This run signs release 1.1 off: one ``make signoff`` in a fresh clone of
``59e6163``, with ``build/`` linked to an empty scratch folder
(``SCRATCH/build`` below)::

  ln -s SCRATCH/build build
  make signoff THREADS=8 SIGNOFF_CORES=8

It ran from 10:45 to 12:24 on 2026-12-21 (99 minutes). From 11:24 to 11:54
CI ran beside it on six of the machine's 15 cores. ``make signoff``
builds both levels to GDS and their hand-off views, checks both levels' IR
feed points, runs the whole sign-off of the tile and then of the top with the
release bars (each with its own ``--out``), runs the own checks on the
finished layouts, and counts the cells that the top's stages added. The
pending list was empty. The lock check inside both sign-off runs passed, and
the top's record check compared its 20 figures with ``runs/signoff.csv``,
which the run "top record" wrote.

Verdicts
--------

::

  check_views dsu_tile PASS: netlist 236 ports, LEF 236 signal and 2 supply pins, ... mode SDC func, shift
  check_views vaquita_dsu PASS: netlist 1010 ports, LEF 1010 signal and 2 supply pins, ... mode SDC func, shift
  tile IR feed points PASS, signoff/dsu_tile.ir_sources.toml matches the finished tile
  top IR feed points PASS, signoff/vaquita_dsu.ir_sources.toml matches the settings
  SIGNOFF PASS dsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  check_floorplan: dsu_tile finish, 8 checks, 0 failed
  check_floorplan: vaquita_dsu finish, 14 checks, 0 failed
  make signoff passed

========================  ==========  ==========  ==================================
Step                      Minutes     Verdict     Main figures
========================  ==========  ==========  ==================================
both levels to hand-off   5           built       hand-off files read back with the
                                                  mode SDCs
tile sign-off             18          PASS        +80.9 ps setup (SS), +9.2 ps hold
                                                  (FF), IR 0.28%
top sign-off              62          PASS        +113.5 ps setup (SS), +11.7 ps
                                                  hold (FF), IR 1.17% and 1.76%,
                                                  115.9 mW, 7,891.8 um2 of cells
own checks                12          PASS        flat +80.9 ps setup, +9.2 ps hold;
                                                  IR total 1.42%, 2.04%
count of added cells      2           done        15,343 buffers and inverters
========================  ==========  ==========  ==================================

Some lines of the own checks and the count::

  flat_timing func  SS setup       PASS  WNS 80.9 ps, ... 0 of 123216 endpoints failing
  flat_timing func  FF hold        PASS  WNS 9.2 ps, ... 0 of 123184 endpoints failing
  ir_drop_total_pct VDD  PASS  1.42% (at most 3.0%), tile 0.25% and top 1.17%
  ir_drop_total_pct VSS  PASS  2.04% (at most 3.0%), tile 0.28% and top 1.76%
  vaquita_dsu slvt_share_pct PASS  2.2% of 42175 cells (at most 32%), ...
  scan order chain 3  PASS  15124 flops hold their positions' bits
  stage      cells   cell_um2  buffers inverters  buf_inv buf_inv_um2  share
  route      42175     7891.8     5877      9466    15343     1269.9  16.1%

The antenna check is N/A at both levels because the kit's LEFs carry no
antenna rules. The tile's DRC ran on 36 of its 64 windows and the top's on
205 of its 1,024, as the sign-off command drew them. Markers of the rules that
stock ASAP7 blocks also break (13,057 in the tile, 339,647 at the top) are not
judged.

Against the earlier builds
--------------------------

Every hand-off file of both levels is byte-identical to the development build
of ``85fd09b``, on which the run "top record" passed and wrote the top's
figures, and the record check found all 20 of them equal. The tile's files
(GDS, LEF, netlist, SPEF, Liberty at three corners, scan chains) and the top's
LEF are byte-identical to release 1.0's. The mode SDCs of both levels are new
(written from the layout), and the top's other files are new. The top's
mutant and coverage figures are release 1.0's (27 of 30 and 18 of 20 caught,
99.75% of lines and 99.68% of branches).

CI
--

``.ci/run`` on a fresh clone of ``59e6163`` with an empty HOME, confined with
``taskset`` to six cores beside this run, passed 10 steps, 0 failed, in 29 min
46 s. With six cores the top's function run went alone first. On 15 cores
beside layout trials the same test took 13 min 38 s (run "CI side by side").

Not run
-------

No new user's build was made for this release. The picture
``doc/images/vaquita_dsu_routed.png`` was drawn from this run's finished DEF
with ``flow/common/picture.tcl`` at 1,600 pixels, as the earlier one was.
