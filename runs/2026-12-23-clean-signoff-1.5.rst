Clean sign-off of commit ac62a78
================================

This run signs release 1.5 off: one ``make signoff`` in a fresh clone of
``ac62a78``, with the locked copy beside the clone before the run started,
``build/`` linked to an empty scratch folder and the machine (15 cores) given
to the run alone::

  ln -s SCRATCH/build build
  make signoff THREADS=8 SIGNOFF_CORES=14

It ran from 08:40 to 10:11 on 2026-12-23 (5,430 s, 91 minutes). ``make
signoff`` built each line's tile and top to GDS with their hand-off views,
checked each line's tile against its release's sums, checked both lines' IR
feed points, ran the whole sign-off of the four configurations one after
another, tile before top, with the release bars (each with its own
``--out``), then every own check of both lines, and counted the cells that
the 900 MHz top's stages added. The pending list was empty. The layouts took
the first 9 minutes, the four sign-off runs about 70 and the own checks 12.

Verdicts
--------

::

  900 MHz line tile PASS, 17 files equal to signoff/release_1.2.sha256
  1 GHz grade tile PASS, 17 files equal to signoff/release_1.3_1ghz.sha256
  tile IR feed points PASS, signoff/dsu_tile.ir_sources.toml matches the finished tile
  top IR feed points PASS, signoff/vaquita_dsu.ir_sources.toml matches the settings
  SIGNOFF PASS dsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dsu_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks passed
  equivalence of vaquita_dsu: exit 0 after 9 s
  own checks of the 1 GHz grade passed
  make signoff passed

The lock check passed in all four runs (3, 3, 2 and 2 items), and the record
check compared every recorded figure within its 2% (19, 20, 20 and 21
items). Each run's figures, from its ``report.json``:

====================  ========  ==========  =========  =========  ==========  ==========
Configuration         Period    Setup (SS)  Hold (FF)  Cell area  Wire        Power (TT)
====================  ========  ==========  =========  =========  ==========  ==========
``dsu_tile``          1.111 ns  +80.9 ps    +9.2 ps    3,122.5    122,070 um  5.03 mW
``vaquita_dsu``       1.111 ns  +116.6 ps   +11.1 ps   7,832.3    824,720 um  116.50 mW
``dsu_tile_1ghz``     1.000 ns  +38.1 ps    +9.3 ps    3,132.7    126,440 um  6.07 mW
``vaquita_dsu_1ghz``  1.000 ns  +60.5 ps    +11.0 ps   7,938.0    808,830 um  132.48 mW
====================  ========  ==========  =========  =========  ==========  ==========

Cell areas are in um2. Every row equals run "1.5 record". Both tops' finish
DEF and GDS and every file of both lines' hand-off folders are byte-identical
to that development build.

Own checks
----------

=========================================  =====================  =====================
Check                                      900 MHz line           1 GHz grade
=========================================  =====================  =====================
flat timing, setup at SS                   +80.9 ps, in a tile    +38.1 ps, in a tile
flat timing, hold at FF                    +4.9 ps, req1_data[0]  +5.9 ps, scan_in[2]
static IR drop, tile plus top (VDD, VSS)   1.42%, 2.04%           1.76%, 2.21%
SLVT share, tile and top                   6.0%, 0.9%             1.1%, 2.9%
operand file share of tile cell area       25.6%                  25.5%
scan shift and chain order, both levels    PASS                   PASS
four-state reset, RTL and netlists         PASS                   PASS
floorplan and scan plan, both levels       PASS                   PASS
equivalence of the finished top            exit 0                 exit 0
=========================================  =====================  =====================

Not judged here
---------------

The grade's power with ``SINGLE_ISSUE`` at 1 was not measured for this
release. CI was not rerun on ``ac62a78``. Its last run, on ``e90ab33``, read
the same configurations, RTL and bench (run "CI, release 1.5").
