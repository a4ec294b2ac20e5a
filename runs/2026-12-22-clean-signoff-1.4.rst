Clean sign-off of commit 0fe7897
================================

This run signs release 1.4 off: one ``make signoff`` in a fresh clone of
``0fe7897``, with the locked copy beside the clone before the run started,
``build/`` linked to an empty scratch folder and the machine (15 cores) given
to the run alone::

  ln -s SCRATCH/build build
  make signoff THREADS=8 SIGNOFF_CORES=12

It ran from 19:35 to 21:54 on 2026-12-22 (138 minutes). ``make
signoff`` built the 900 MHz line's tile, base top and ECO'd top and the
grade's tile and top to GDS with their hand-off views, checked the 900 MHz
line against release 1.2's sums and the grade against release 1.3's, built
the grade's ECO'd top and its hand-off, checked both lines' IR feed points,
ran the whole sign-off of the six configurations one after another, tile
before top, with the release bars (each with its own ``--out``), then every
own check, and counted the cells that the base top's stages added. The
pending list was empty.

Verdicts
--------

::

  900 MHz line PASS, 45 files equal to signoff/release_1.2.sha256
  1 GHz grade PASS, 31 files equal to signoff/release_1.3_1ghz.sha256
  tile IR feed points PASS, signoff/dsu_tile.ir_sources.toml matches the finished tile
  top IR feed points PASS, signoff/vaquita_dsu.ir_sources.toml matches the settings
  SIGNOFF PASS dsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS vaquita_dsu_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dsu_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS vaquita_dsu_1ghz_eco: 31 passed; not applicable: antenna, rebuilt, faults
  own checks passed
  own checks of the ECO'd top passed
  own checks of the 1 GHz grade passed
  own checks of the grade's ECO'd top passed
  make signoff passed

The lock check passed in all six runs (3, 3, 2, 2, 2 and 2 items), and the
record check compared every recorded figure within its 2% (19, 20, 20, 19, 20
and 21 items). Each run's figures, from its ``report.json``:

========================  ========  ==========  =========  =========  ==========  ==========
Configuration             Period    Setup (SS)  Hold (FF)  Cell area  Wire        Power (TT)
========================  ========  ==========  =========  =========  ==========  ==========
``dsu_tile``              1.111 ns  +80.9 ps    +9.2 ps    3,122.5    122,070 um  5.01 mW
``vaquita_dsu``           1.111 ns  +113.5 ps   +11.7 ps   7,891.8    831,950 um  115.91 mW
``vaquita_dsu_eco``       1.111 ns  +113.6 ps   +11.7 ps   7,916.4    835,770 um  115.96 mW
``dsu_tile_1ghz``         1.000 ns  +38.1 ps    +9.3 ps    3,132.7    126,440 um  6.04 mW
``vaquita_dsu_1ghz``      1.000 ns  +61.5 ps    +8.2 ps    7,850.4    799,250 um  131.02 mW
``vaquita_dsu_1ghz_eco``  1.000 ns  +60.1 ps    +7.6 ps    7,850.4    799,800 um  131.03 mW
========================  ========  ==========  =========  =========  ==========  ==========

Cell areas are in um2. The first five rows equal release 1.3's clean run
(``2026-12-22-clean-signoff-1.3.rst``). The grade's ECO'd top equals the
development run "ECO single issue": its finish DEF and GDS and the 12 files of
its hand-off folder are byte-identical to that build's.

Not judged here
---------------

The tiles' power at the capped rate is not measured (the top counts each tile
at 6.1 mW). The single-issue power figure comes from the development build,
whose files this run reproduced byte for byte, and was not rerun here.
