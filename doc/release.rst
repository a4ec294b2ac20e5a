Vaquita-DSU release 1.0
=======================

Release 1.0 is the first hand-off of Vaquita-DSU, the shared divide and
square-root unit of the four-core cluster, hardened in ASAP7 at 900 MHz at the
slow corner. It was signed off by one ``make signoff`` from a clean checkout of
commit ``170879d``, in which both levels ended ``SIGNOFF PASS`` with the
release bars and every own check passed (run "clean sign-off",
``runs/2026-12-21-clean-signoff.rst``). Every figure on this page comes from
that run unless another is named.

Contents
--------

=========  ================  ============================  ===========================
Level      RTL module        Outline (um)                  Contents
=========  ================  ============================  ===========================
tile       ``dsu_tile``      79.488 x 75.6                 four radix-4 engines, the
                                                           pre-normalizer, the
                                                           operand file and the
                                                           rounder, M1 to M5
top        ``vaquita_dsu``   639.36 x 159.84               twelve tiles, the request
                                                           queues, scheduler, return
                                                           path, four reorder SRAMs
                                                           and the register port,
                                                           M1 to M7 with its grid on
                                                           M8 and M9
=========  ================  ============================  ===========================

``make handoff-tile handoff-top`` builds the views below into
``build/handoff/LEVEL/`` from a checkout, and reads each level's LEF, Liberty
and netlist back together. *Vaquita-DSU integration notes* (section Hand-off
views) says what each view rests on.

=====================  ==========================  =============================
View                   Tile                        Top
=====================  ==========================  =============================
GDS                    yes                         yes, with the tiles merged
LEF abstract           yes                         yes
final netlist          yes                         yes
SPEF                   one, for every corner       one, for every corner
SDC                    ``func``, ``shift``         ``func``, ``shift``
scan chain file        yes                         yes
Liberty                SS, TT, FF                  SS, TT, FF (SRAM paths are
                                                   estimates)
=====================  ==========================  =============================

The repository also holds the RTL, the reference model, the testbench, the
constraints by mode, the layout flow and the sign-off configuration.

Figures against the specification
---------------------------------

=============================================  ==============  ==============================
Target                                         Limit           Measured
=============================================  ==============  ==============================
core clock at SS, every mode and corner        1.111 ns        tile +80.9 ps setup,
                                                               +9.2 ps hold (FF);
                                                               top +56.5 ps, +9.8 ps
flat timing across the hierarchy               no violation    +56.5 ps setup (SS),
                                                               +9.2 ps hold (FF)
binary64 request to result, no contention      44 cycles       42 cycles
sustained binary64 results a cycle             1.6             1.655
tile utilization                               54%             54.7%
channels between partitions                    10 um           8.62 um
SLVT share of cells                            32%             tile 6.0%, top 4.7%
static IR drop, tile                           1.0%            0.28%
static IR drop, top                            2.0%            VDD 1.18%, VSS 1.77%
static IR drop, tile plus top                  3% a rail       VDD 1.42%, VSS 2.05%
operand file share of tile cell area           35%             25.6%
timing exceptions on operand-file paths        none            none
tile cells after synthesis                     34,400          17,151
top's own cells after synthesis                60,000          29,731
tile die area                                  6,010 um2       6,009.3 um2
top die area                                   102,200 um2     102,195.3 um2
mutants caught, all and in control logic       85%, 70%        tile 93%, 80%; top 90%, 90%
line and branch coverage                       90%             tile 100%, 100%;
                                                               top 99.75%, 99.68%
DRC beyond a stock block's rules               none            none
=============================================  ==============  ==============================

The workload power at TT is 117.8 mW for the block, of which 16 mW is the
SRAM allowance for analysis, and 5.01 mW for a tile. Power and IR drop rest on
the workload's activity without cell delays and on the SRAM's Liberty, and
are estimates.

Known limits
------------

- The reorder SRAM is the kit's ``fakeregfile_128x64``, with a typical timing
  view only and an empty layout. Paths through it, in sign-off and in the top's
  Liberty, are estimates, and the SRAM's layout must be supplied before the
  GDS can be manufactured.
- The kit has no antenna rules, so sign-off's antenna check has nothing to
  judge at either level.
- DRC is judged against the rules beyond those that a stock ASAP7 block also
  breaks, and on the windows that the sign-off command drew: 36 of the tile's
  64 and 205 of the top's 1,024.
- Sign-off holds ``scan_en`` constant in both modes. A change of it at the
  functional period is timed by the flow only, so the chip should switch it
  with the clocks at the shift period or stopped.
- The IR analysis rests on the bump array and pads assumed in the top's
  settings. With other bumps it must be run again.
- The one unreached branch of the reorder buffer is proven unreachable, and
  coverage still counts it.
