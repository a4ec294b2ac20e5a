Runs
====

Each run below decided something, and most have a short record beside this
file. Timing is setup at the slow corner (SS) with scan flops, clock gates, 5%
OCV and 33 ps of uncertainty, on placement wire estimates with an ideal clock.
Hold, global-route overflow and DRC are measured from the clock tree and
routing stages on, so they are not given yet. Each stage's reports are in
``build/LEVEL/STAGE/reports``.

.. list-table::
   :header-rows: 1
   :widths: 12 9 10 5 6 8 8 5 7 5 16 22

   * - Run
     - Date
     - Commit or state
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area, utilization
     - Note
   * - engines
     - 2026-12-20
     - first tile RTL
     - tile
     - synthesis
     -
     -
     -
     -
     -
     - 12,306 / 14,587 / 17,598 cells
     - ``ENGINES`` 2, 3, 4; 4 chosen (``2026-12-20-engines.rst``)
   * - round 1 tile
     - 2026-12-20
     - eb72fb6
     - tile
     - place
     - +47.3
     - 0
     -
     -
     -
     - 2,517 um2, 49.0% of 78.624 x 69.12 um
     - three engines
   * - round 1 top
     - 2026-12-20
     - eb72fb6
     - top
     - place
     - -24.1
     - -48.0
     -
     -
     -
     - column 66.5 um, 75.1%
     - tile 98.928 x 82.08 um, die 691.2 x 172.8 um; misses on ``scan_en`` only
   * - outline trial
     - 2026-12-20
     - uncommitted RTL on eb72fb6 (16,984 cells)
     - tile
     - place
     - +54.9
     - 0
     -
     -
     -
     - 2,941.8 um2, 48.6% of 86.832 x 73.44 um
     - four engines; sets the outline (``2026-12-20-tile-outline.rst``)
   * - outline
     - 2026-12-20
     - 26d1373 with flow edits
     - tile
     - place
     - +55.9
     - 0
     -
     -
     -
     - 2,953.3 um2, 49.3% of 83.376 x 75.6 um
     - ``scan_en`` setup in the view 406 ps
   * - column
     - 2026-12-20
     - 26d1373 with flow edits
     - top
     - place
     - -108.9
     - -490.6
     -
     -
     -
     - column 108.0 um, 48.4%
     - die 639.36 x 159.84 um (``2026-12-20-column-width.rst``); misses on ``scan_en`` into eight tiles
   * - regions
     - 2026-12-20
     - 26d1373 with flow edits
     - tile
     - place
     - +53.5, +62.7, +56.0
     - 0
     -
     -
     -
     - 3,019 to 3,030 um2
     - unit regions, three seeds; not taken (``2026-12-20-tile-regions.rst``)
   * - tile final
     - 2026-12-20
     - 26d1373 with flow edits
     - tile
     - place
     - +43.2
     - 0
     -
     -
     -
     - 2,974.1 um2, 49.7% (54.6% with 10% for tree and hold)
     - ``scan_en`` repaired at 780 ps (``2026-12-20-scan-enable.rst``); 19,027 cells, SLVT 6.0%
   * - top scan fix
     - 2026-12-20
     - 26d1373 with flow edits
     - top
     - place
     - +15.7
     - 0
     -
     -
     -
     - column 49.3%
     - against the tile final; 47,596 cells
   * - top final
     - 2026-12-20
     - f67b9e7 with flow edits
     - top
     - place
     - +21.9
     - 0
     -
     -
     -
     - column 48.7%
     - 46,806 cells, SLVT 5.5%; worst is ``scan_en`` into ``u_tile_5``, functional worst +52.1 ps
   * - ci-flow
     - 2026-12-20
     - 26d1373 with flow edits
     - tile
     - gpl
     - +84.1
     - 0
     -
     -
     -
     - 2,938.8 um2, 49.1%
     - 39 s from an empty ``build/``; fails as meant on each check (``2026-12-20-ci-flow.rst``)

The counts by unit at both levels are in ``cells-by-unit.rst``. The pictures
``doc/images/dsu_tile_placed.png`` and ``doc/images/vaquita_dsu_placed.png``
come from the runs "tile final" and "top final".
