Runs
====

Each run below decided something, and most have a short record beside this
file. Timing is setup at the slow corner (SS) with scan flops, clock gates, 5%
OCV and 33 ps of uncertainty. Up to placement it rests on wire estimates with
an ideal clock. From the clock tree on the clock is propagated, and hold is
the worst of SS and FF, with extracted wires after routing. Overflow is that
of global routing and DRC the router's markers. Each stage's reports are in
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
   * - tile back end
     - 2026-12-20
     - 836e5b5 with flow edits
     - tile
     - route
     - +85.1
     - 0
     - +9.3
     - 0
     - 0
     - 3,106.1 um2, 51.9%
     - chains stitched, tree, routing and GDS; 54% missed (``2026-12-20-tile-back-end.rst``)
   * - tile sign-off 1
     - 2026-12-20
     - 836e5b5 with flow edits
     - tile
     - sign-off
     - +94.2
     - 0
     - +8.9
     - 0
     - 0
     - 3,106.1 um2, 51.9%
     - FAIL on gate-level runs from all ones (top RTL assertion) and stale pending rows; 45 min 53 s
   * - tile sign-off 2
     - 2026-12-20
     - 836e5b5 with flow edits
     - tile
     - sign-off
     - +94.2
     - 0
     - +8.9
     - 0
     - 0
     - 3,106.1 um2, 51.9%
     - SIGNOFF PASS in 44 min 10 s; recorded in ``signoff.csv``
   * - tile sign-off 3
     - 2026-12-20
     - 836e5b5 with flow edits
     - tile
     - sign-off
     - +94.2
     - 0
     - +8.9
     - 0
     - 0
     - 3,106.1 um2, 51.9%
     - SIGNOFF PASS in 47 min 14 s on the final scripts; same GDS after a rebuild
   * - smaller outline
     - 2026-12-20
     - 836e5b5 with flow edits
     - tile
     - finish
     - +74.3
     - 0
     - +9.8
     - 0
     - 0
     - 3,117.6 um2, 54.2% of 82.512 x 73.44 um
     - trial only; routes clean at a global-route adjustment of 0.15
   * - top back end
     - 2026-12-20
     - 8a13e43 with flow edits
     - top
     - finish
     - +114.6
     - 0
     - +10.5
     - 0
     - 0
     - 9,776.4 um2 of cells, 56,241 cells
     - chains stitched, trees, routing on M2 to M7 and merged GDS (``2026-12-20-top-back-end.rst``)
   * - top sign-off 1
     - 2026-12-20
     - 8a13e43 with flow edits
     - top
     - sign-off
     - +132
     - 0
     - +7.0
     - 0
     - 0
     - 9,776.4 um2 of cells
     - FAIL on clock slew at TT (60.9 ps), IR drop (7.9% / 10.9%), an RTL switch and unread inputs; DRC and mutants unfinished
   * - top SRAM clocks
     - 2026-12-20
     - 8a13e43 with flow edits
     - top
     - finish
     - +73.9
     - 0
     - +10.6
     - 0
     - 0
     - 9,723.4 um2 of cells, 55,477 cells
     - each SRAM on its own clock buffer; worst register clock slew 32.1 ps at TT; not signed off
   * - top IR
     - 2026-12-20
     - 07d896f with flow edits
     - top
     - finish
     - +65.4
     - 0
     - +9.3
     - 0
     - 0
     - 9,672.8 um2 of cells, 56,296 cells
     - denser M8 and M9, M7 and wider M5 in the column, bump pads as nine feed points; static drop 2.82% (VDD) and 2.99% (VSS) against 2.0% (``2026-12-20-top-ir.rst``)
   * - narrow tile
     - 2026-12-20
     - 6a68877
     - tile
     - finish
     - +70.2
     - 0
     - +9.6
     - 0
     - 0
     - 3,122.5 um2, 54.7% of 79.488 x 75.6 um
     - outline from the routed tile; routability-driven global placement (``2026-12-20-tile-outline.rst``)
   * - tile sign-off 4
     - 2026-12-20
     - 0d6e7c4
     - tile
     - sign-off
     - +80.9
     - 0
     - +9.2
     - 0
     - 0
     - 3,122.5 um2, 54.7%
     - SIGNOFF PASS in 48 min, recorded in ``signoff.csv``; IR 0.28% fed at the top's M6 crossings
   * - top on the narrow tile
     - 2026-12-20
     - b4edc05 and 029266d
     - top
     - finish
     - +42.8
     - 0
     - +10.3
     - 0
     - 0
     - 9,506.4 um2 of cells, 54,523 cells
     - column 131.3 um; SRAMs' own grid; GDS merge keeps the tile's via cells (``2026-12-20-top-sign-off.rst``)
   * - top sign-off 2
     - 2026-12-20
     - ab02ec1 layout
     - top
     - sign-off
     - +56.5
     - 0
     - +9.8
     - 0
     - 0
     - 9,506.4 um2 of cells
     - every check passed; FAIL only on four pending rows with nothing under them, then removed; 77 min at ``-j 8``
   * - flat timing
     - 2026-12-21
     - e4752f6 on the layouts of top sign-off 2
     - tile and top, flat
     - sign-off netlists
     - +56.5
     - 0
     - +9.2
     -
     -
     - 296,615 cells
     - both modes at SS and FF pass; total IR drop VDD 1.42%, VSS 2.05% (``2026-12-20-flat-timing.rst``)
   * - clean rebuild
     - 2026-12-21
     - 5f44be0, then 621e479
     - tile and top
     - hand-off
     -
     -
     -
     - 0
     - 0
     -
     - ``make handoff-tile handoff-top`` from a fresh clone in 8 min 21 s; every file equal to the signed-off build but the top's GDS time stamps, which are now left out
   * - top sign-off 3
     - 2026-12-21
     - 5f44be0
     - top
     - sign-off
     -
     -
     -
     -
     -
     -
     - stopped after 40 minutes, because the top's GDS was written again without time stamps
   * - top sign-off 4
     - 2026-12-21
     - 621e479
     - top
     - sign-off
     - +56.5
     - 0
     - +9.8
     - 0
     - 0
     - 9,506.4 um2 of cells
     - SIGNOFF PASS in 68 min at ``-j 8``, figures compared with ``signoff.csv``; own checks pass on the same build
   * - CI, clean clone
     - 2026-12-20
     - 6097e5b
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``scripts/ci`` from a fresh clone with an empty build folder and HOME: 9 steps passed, 0 failed, in about 18 minutes (mutants 9.5 of them) while other runs shared the machine
   * - CI with coverage
     - 2026-12-20
     - e4752f6
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``scripts/ci`` from a fresh clone with an empty build folder and HOME, coverage added to both function steps: 9 passed, 0 failed, in 41 minutes at ``SIGNOFF_CORES=4`` while the top's whole sign-off ran at ``-j 8`` beside it; again at d555786 on an otherwise idle machine with the defaults, 9 passed, 0 failed, in 26 minutes (top function 12.5 of them)
   * - repair buffers
     - 2026-12-21
     - 621e479
     - top
     - place
     -
     -
     -
     -
     -
     - 16,707 repair buffers in 46,697 cells
     - counted by net group: 53% on the buses that cross the tiles, 36% in the column (``2026-12-21-top-repair-buffers.rst``)
   * - clean sign-off 1
     - 2026-12-21
     - 106d512
     - tile and top
     - sign-off
     - +80.9 (tile)
     - 0
     - +9.2 (tile)
     - 0
     - 0
     -
     - ``make signoff`` from a fresh clone: hand-off views byte-identical to the main build, tile SIGNOFF PASS with the release bars; stopped during the top's run to add the directed cases for a tile mutant survivor (``2026-12-21-clean-signoff.rst``)
   * - CI, limits corrected
     - 2026-12-21
     - 106d512
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME: 10 passed, 0 failed, in 33 minutes at ``SIGNOFF_CORES=4`` beside clean sign-off 1
   * - clean sign-off 2
     - 2026-12-21
     - 170879d
     - tile and top
     - sign-off
     - +56.5
     - 0
     - +9.2
     - 0
     - 0
     - 6,009.3 and 102,195.3 um2 die
     - ``make signoff`` from a fresh clone in 106 minutes: both levels SIGNOFF PASS with the release bars, every own check passes, nothing pending; signs release 1.0 off (``2026-12-21-clean-signoff.rst``)
   * - CI, release commit
     - 2026-12-21
     - 170879d
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME on an otherwise idle machine: 10 passed, 0 failed, in 25 minutes
   * - CI side by side
     - 2026-12-21
     - a32f859
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME, the independent steps side by side within 15 cores: 10 passed, 0 failed, in 13 min 38 s while layout trials ran beside it (25 minutes one step at a time on an idle machine)
   * - buffer trials
     - 2026-12-21
     - 170879d's floorplan with flow changes
     - top
     - route
     - +49.1 to +95.5
     - 0
     - +8.8 to +10.9
     - 0 to 52
     -
     - 13,716 to 16,502 buffers and inverters routed
     - seven trials of the top's place, clock tree and routing stages, each change judged on a routed trial; two dropped (``2026-12-21-top-buffer-recovery.rst``)
   * - top record
     - 2026-12-21
     - 85fd09b (recorded in 59e6163)
     - top
     - sign-off
     - +113.5
     - 0
     - +11.7
     - 0
     - 0
     - 7,891.8 um2 of cells, 15,343 buffers and inverters
     - SIGNOFF PASS in 67 min at ``-j 8`` with ``--record``, which wrote the top's figures to ``signoff.csv``; scan, floorplan, SLVT and flat timing checks pass on the same build
   * - clean sign-off 3
     - 2026-12-21
     - 59e6163
     - tile and top
     - sign-off
     - +80.9 (tile), +113.5 (top)
     - 0
     - +9.2 (tile), +11.7 (top)
     - 0
     - 0
     - 7,891.8 um2 of top cells
     - ``make signoff`` from a fresh clone in 99 minutes: both levels SIGNOFF PASS with the release bars, every own check passes, nothing pending; signs release 1.1 off (``2026-12-21-clean-signoff-1.1.rst``)
   * - CI, release 1.1
     - 2026-12-21
     - 59e6163
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME, confined to six cores beside clean sign-off 3: 10 passed, 0 failed, in 29 min 46 s
   * - CI, idle
     - 2026-12-21
     - 2517457
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME on an otherwise idle machine of 15 cores: 10 passed, 0 failed, in 12 min 24 s (top function 744 s, tile function 650 s)
   * - wire trace
     - 2026-12-21
     - 170879d and 59e6163, rebuilt
     - top
     - route
     - +117.0 (1.1), +102.0 and +109.2 (trials)
     - 0
     - +12.0, +12.7, +5.0
     - 0, 0, 1
     - 0
     - 831,949 um of wire (1.1), 797,981 and 774,412 um (trials)
     - the 5% wire growth from 1.0 to 1.1 traced to its signals: port buffer rows, issue buses without the cures, longer nets; two scratch placements of the port buffers, not signed off (``2026-12-21-top-buffer-recovery.rst``)
   * - base rebuild 1.2
     - 2026-12-21
     - 59e6163 and efa85dc plus work
     - tile and top
     - finish
     - +117.0
     - 0
     - +12.0
     - 0
     - 0
     - 7,891.8 um2 of top cells
     - both levels built from release 1.1's commit in a clone and from this job's checkout at eight threads: tile views, GDS, DEF, netlist and SPEF and the top's finish DEF, GDS, netlist, SPEF, LEF and Liberty byte-identical (``2026-12-21-eco-tile-busy.rst``)
   * - ECO try 1
     - 2026-12-21
     - efa85dc plus the ECO's first scripts
     - top (ECO)
     - sign-off, part
     -
     -
     -
     - 0
     - 0
     - 221 cells added, 17 removed, 0 moved
     - frozen FAIL without its ``except`` list (17 removed cells, 36 new clock sinks), as review finding E1 predicts; equiv, crossings, structure, placement and routing pass
   * - ECO try 2
     - 2026-12-21
     - efa85dc plus the ECO's scripts
     - top (ECO)
     - sign-off, bench left out
     - +113.6
     - 0
     - +11.7
     - 0
     - 0
     - 221 cells added, 7,918.3 um2 of cells, 115.96 mW
     - 24 checks pass, frozen with its ``except`` list among them; goals fail only for the bench figures, whose run was left out. Repair had put 21 hold buffers on the base's own paths, so it now works on the touched nets alone
   * - tile 1.2 build
     - 2026-12-21
     - efa85dc's tile, unchanged since
     - tile
     - sign-off
     - +80.9
     - 0
     - +9.2
     - 0
     - 0
     - the tile of release 1.1, rebuilt
     - SIGNOFF PASS (28 passed, record 19 of 19), for the ECO's check of its macro's level
   * - ECO record
     - 2026-12-21
     - 8f8d51c
     - top (ECO)
     - sign-off
     - +113.6
     - 0
     - +11.7
     - 0
     - 0
     - 197 cells added, 17 removed, 0 moved, 427 nets rerouted; 7,916.4 um2 of cells, 115.96 mW
     - SIGNOFF PASS (30 passed) in 71 min at ``-j 8`` with ``--record``, which wrote the ECO's figures to ``signoff.csv``; the own checks that read the top pass on the ECO'd top (``2026-12-21-eco-tile-busy.rst``)
   * - CI, ECO
     - 2026-12-21
     - 8f8d51c
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME, confined to six cores beside the ECO's runs: 11 passed (the ECO's function step among them, 922 s), 0 failed, in 48 min 20 s
   * - CI, idle, ECO
     - 2026-12-21
     - 3e0e9a7
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME on an otherwise idle machine of 15 cores, five cores for each function step: 11 passed, 0 failed, in 17 min 32 s (ECO function 975 s, top function 866 s, tile function 640 s)
   * - ECO release bars
     - 2026-12-21
     - 8387563 (ECO as in 8f8d51c)
     - top (ECO)
     - sign-off
     - +113.6
     - 0
     - +11.7
     - 0
     - 0
     - 197 cells added, 0 moved
     - the whole sign-off of the ECO's configuration with ``--release`` on the build of "ECO record": SIGNOFF PASS (31 passed, record 20 of 20) in 67 min at ``-j 8``; not the release run, which must come from a clean checkout with the tile and the base top
   * - clean sign-off 4
     - 2026-12-21
     - 2ffdb92
     - tile, top and top (ECO)
     - sign-off
     - +80.9 (tile), +113.5 (top), +113.6 (ECO)
     - 0
     - +9.2 (tile), +11.7 (top), +11.7 (ECO)
     - 0
     - 0
     - 7,916.4 um2 of ECO'd top cells, 197 added, 0 moved
     - ``make signoff`` from a fresh clone in 182 minutes: tile, base top and ECO'd top SIGNOFF PASS with the release bars, every own check passes on the tile and both tops, nothing pending; lock compared in the ECO'd top's run and by lock-only runs of the other two; the tile's views and the base top's DEF and GDS byte-identical to release 1.1's; signs release 1.2 off (``2026-12-21-clean-signoff-1.2.rst``)
   * - CI, release 1.2
     - 2026-12-21
     - 2ffdb92
     - tile and top
     - gpl (tile), synthesis (top)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME, confined to six cores at low priority beside clean sign-off 4: 11 passed, 0 failed, in 52 min 39 s
   * - 1 GHz tile 1
     - 2026-12-22
     - a805287 settings, scan_en at 740
     - tile
     - clock tree
     - -44.4
     - -507.3
     - +6.1
     -
     -
     - 2,838.5 um2 at the floorplan
     - repair stalls on scan_en into the clock gates' test enables (-59.9 ps, 44 ps left against 64 ps of setup) (``2026-12-22-grade-1ghz.rst``)
   * - 1 GHz tile 2
     - 2026-12-22
     - scan_en at 480
     - tile
     - global route
     - +39.6 (clock tree)
     - 0
     - +10.0
     - 2
     -
     - 3,096.4 um2, 54.3%
     - two M4 gcells one track over beside engine 0
   * - 1 GHz tile 3
     - 2026-12-22
     - route adjustment 0.20
     - tile
     - finish
     - +25.1
     - 0
     - +9.3
     - 0
     - 0
     - 3,132.7 um2, 54.9%
     - sign-off slack +38.1 ps, hold +9.26 ps; kept
   * - 1 GHz tile 4
     - 2026-12-22
     - scan_en at -4,590
     - tile
     - finish
     - -55.4
     - -3,259.8
     - +10.2
     - 0
     -
     -
     - scan_en left unrepaired at the functional period; taken back
   * - 1 GHz top 1
     - 2026-12-22
     - scan_en from the SDC
     - top
     - placement
     - -185.4
     - -1,227.7
     -
     -
     -
     - 7,567.8 um2
     - scan_en into the far tiles' clock gates, and the unstitched chain ends
   * - 1 GHz top 2 to 4
     - 2026-12-22
     - scan_en at -5,000 and 0
     - top
     - finish
     - +5.8
     - 0
     - -5,388 and -234
     - 0
     -
     -
     - the timer swaps a maximum under the minimum, so hold on scan_en reads wrong; stopped
   * - 1 GHz top 5
     - 2026-12-22
     - scan_en at 500
     - top
     - finish
     - +13.7
     - 0
     - +11.3
     - 0
     - 0
     -
     - sign-off slack +19.5 ps; equivalence refuted at two SRAMs' clock pins, hung on gated leaves
   * - 1 GHz top 6
     - 2026-12-22
     - 37c12c2
     - top
     - finish
     - +56.0
     - 0
     - +9.1
     - 0
     - 0
     - 7,850.4 um2, 40,768 cells
     - SRAM clocks only from the free clk tree; equivalence passes; sign-off slack +61.5 ps, hold +8.2 ps
   * - 1 GHz record
     - 2026-12-22
     - c130080
     - tile and top
     - sign-off
     - +38.1 (tile), +61.5 (top)
     - 0
     - +9.3 (tile), +8.2 (top)
     - 0
     - 0
     - 3,132.7 um2 tile, 7,850.4 um2 top
     - whole runs with ``--record``, SIGNOFF PASS (27 and 29 checks) in 30 and 64 minutes; every own check of the grade passes (``2026-12-22-grade-signoff.rst``)
   * - line900
     - 2026-12-22
     - a805287 and 37c12c2
     - tile, top and top (ECO)
     - hand-off
     -
     -
     -
     -
     -
     -
     - the 900 MHz line rebuilt in a folder of its own with this job's scripts, twice: all 45 files equal to ``signoff/release_1.2.sha256``
   * - fresh build 1.3
     - 2026-12-22
     - 1717208
     - tile, top and top (ECO); grade's tile and top
     - hand-off
     -
     -
     -
     -
     -
     -
     - both lines from a fresh clone in 14 min 51 s: the 900 MHz line equal to ``signoff/release_1.2.sha256``, the grade's hand-off, layouts and netlists byte-identical to those of "1 GHz record"
   * - 1 GHz release bars
     - 2026-12-22
     - 1717208
     - grade's tile and top
     - sign-off
     - +38.1 (tile), +61.5 (top)
     - 0
     - +9.3 (tile), +8.2 (top)
     - 0
     - 0
     - 3,132.7 um2 tile, 7,850.4 um2 top
     - the grade's two configurations with ``--release`` on the fresh build, one after the other in 82 minutes: SIGNOFF PASS (28 and 30 checks), lock and record passing; own checks of the grade on the same build (``2026-12-22-grade-signoff.rst``)
   * - CI, 1 GHz grade
     - 2026-12-22
     - 37c12c2 with the grade's CI
     - tile and top, both lines
     - gpl (tiles), synthesis (tops)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME, six cores at low priority beside two sign-off runs: 17 passed, 0 failed, in 56 min 15 s
   * - clean sign-off 5
     - 2026-12-22
     - 41b63c7
     - both lines, five configurations
     - sign-off
     - +80.9 (tile), +113.5 (top), +113.6 (ECO), +38.1 (1 GHz tile), +61.5 (1 GHz top)
     - 0
     - +9.2, +11.7, +11.7, +9.3, +8.2
     - 0
     - 0
     - 7,916.4 um2 ECO'd top, 7,850.4 um2 1 GHz top
     - ``make signoff`` from a fresh clone in 300 minutes: all five configurations SIGNOFF PASS with the release bars, the lock check passing in each, every own check passes, nothing pending; the 900 MHz line's 45 files equal release 1.2's sums; signs release 1.3 off (``2026-12-22-clean-signoff-1.3.rst``)
   * - CI, release 1.3
     - 2026-12-22
     - 41b63c7
     - tile and top, both lines
     - gpl (tiles), synthesis (tops)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME, confined to six cores at low priority beside clean sign-off 5: 17 passed, 0 failed, in 59 min 23 s
   * - ECO single issue
     - 2026-12-22
     - d43f8b0
     - 1 GHz top, ECO
     - sign-off
     - +60.1
     - 0
     - +7.6
     - 0
     - 0
     - 7,850.4 um2, no cell added, removed, moved or resized
     - SINGLE_ISSUE on 20 spares, metal only; two logic attempts failed equivalence and three timing attempts went from +25.2 to +47.6 ps in the flow; SIGNOFF PASS, 30 checks, recorded (``2026-12-22-eco-single-issue.rst``)
   * - CI, release 1.4
     - 2026-12-22
     - d43f8b0
     - tile and top, both lines
     - gpl (tiles), synthesis (tops)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME on an idle machine: 20 passed, 0 failed, in 24 min 52 s; the new configuration's mutants step starts last and ends the run
   * - clean sign-off 6
     - 2026-12-22
     - 0fe7897
     - both lines, six configurations
     - sign-off
     - +80.9 (tile), +113.5 (top), +113.6 (ECO), +38.1 (1 GHz tile), +61.5 (1 GHz top), +60.1 (1 GHz ECO)
     - 0
     - +9.2, +11.7, +11.7, +9.3, +8.2, +7.6
     - 0
     - 0
     - 7,850.4 um2 1 GHz ECO'd top
     - ``make signoff`` from a fresh clone in 138 minutes on an idle machine: all six configurations SIGNOFF PASS with the release bars, the lock and record checks passing in each, every own check passes, nothing pending; both lines' files equal their releases' sums; signs release 1.4 off (``2026-12-22-clean-signoff-1.4.rst``)
   * - 1.5 first build
     - 2026-12-23
     - 9c788c3
     - both tops, mended RTL
     - finish, sign-off slack
     - +116.6 (900 MHz), +60.5 (1 GHz)
     - 0
     - +11.1, +11.0
     - 0
     - 0
     - 7,832.3 um2, 7,938.0 um2
     - both tops built again from synthesis on the patched copies, about two minutes each (flow +115.2 and +52.8 ps at finish); tiles equal to their releases' sums; crossings, structure, rtl and equiv passed on both (``2026-12-23-top-fixes.rst``)
   * - 1.5 record
     - 2026-12-23
     - 55c7335 (900 MHz), e90ab33 (1 GHz)
     - both lines, four configurations
     - sign-off
     - +80.9 (tile), +116.6 (top), +38.1 (1 GHz tile), +60.5 (1 GHz top)
     - 0
     - +9.2, +11.1, +9.3, +11.0
     - 0
     - 0
     - 7,832.3 um2 top, 7,938.0 um2 1 GHz top
     - whole runs with ``--record``, one at a time on 12 cores: all four SIGNOFF PASS; the first tile run failed its bench build (tile RTL from ``rtl/`` against the patched top) and the first grade tile run its design check (14 bench runs, at most 12), both mended before the runs that passed
   * - CI, release 1.5
     - 2026-12-23
     - e90ab33
     - tile and top, both lines
     - gpl (tiles), synthesis (tops)
     -
     -
     -
     -
     -
     -
     - ``.ci/run`` from a fresh clone with an empty HOME, beside the grade top's whole sign-off on 12 cores: 19 passed, 0 failed, in 21 min 27 s
   * - clean sign-off 7
     - 2026-12-23
     - ac62a78
     - both lines, four configurations
     - sign-off
     - +80.9 (tile), +116.6 (top), +38.1 (1 GHz tile), +60.5 (1 GHz top)
     - 0
     - +9.2, +11.1, +9.3, +11.0
     - 0
     - 0
     - 7,832.3 um2 top, 7,938.0 um2 1 GHz top
     - ``make signoff`` from a fresh clone in 91 minutes on an idle machine: all four configurations SIGNOFF PASS with the release bars, the lock and record checks passing in each, every own check passes, nothing pending; both tiles equal their releases' sums, both tops byte-identical to "1.5 record"; signs release 1.5 off (``2026-12-23-clean-signoff-1.5.rst``)

The counts by unit at both levels are in ``cells-by-unit.rst``. The pictures
``doc/images/dsu_tile_placed.png`` and ``doc/images/vaquita_dsu_placed.png``
come from the runs "tile final" and "top final", ``doc/images/dsu_tile_routed.png``
from "narrow tile", and ``doc/images/vaquita_dsu_routed.png`` and
``doc/images/vaquita_dsu_1ghz_routed.png`` show the two tops of "1.5
record", drawn at 1,600 pixels. ``doc/images/eco_column.png`` shows the column of the ECO'd top of
"ECO record", with the cells that the ECO added highlighted, and ``doc/images/vaquita_dsu_1ghz_eco_nets.png``
shows the grade's ECO'd top of "ECO single issue" with the ECO's nets and
spares highlighted.
