The 1 GHz grade: whole sign-off runs on the development build
=============================================================

The grade's tile and top, as attempt 3 and attempt 6 of
``runs/2026-12-22-grade-1ghz.rst`` left them, went through a whole sign-off
run each with ``--record``, one after the other, which wrote their figures
into ``runs/signoff.csv``::

  signoff run signoff/dsu_tile_1ghz.toml -j 6 --record --out build/1ghz/signoff/dsu_tile_1ghz
  signoff run signoff/vaquita_dsu_1ghz.toml -j 8 --record --out build/1ghz/signoff/vaquita_dsu_1ghz

Both ended ``SIGNOFF PASS``: the tile with 27 checks passed in 30 min 6 s,
and the top with 29 in 63 min 54 s, its ``levels`` check reading the tile's
run (``build/1ghz/signoff/dsu_tile_1ghz/report.json says PASS``). These are
development runs, without the release bars: release 1.3 needs one
``make signoff`` from a clean checkout that passes all five configurations.

The verdicts and a few items of the top's report::

  SIGNOFF PASS dsu_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vaquita_dsu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  slack setup/func/SS | 0.06153 ns (at least 0), res2_ready to g_reorder[2].u_reorder.word[96]$_DFFE_PP_/D
  slack hold/func/FF | 0.008194 ns (at least 0), req3_data[4] to g_queue[3].u_queue.g_entry[0].request_q[4]$_DFF_P_/D
  ir drop/VSS | 1.8944 % (at most 2), 13.3 mV at g_reorder[3].u_reorder.u_sram.u_macro (381.164, 17.064)
  levels dsu_tile | build/1ghz/signoff/dsu_tile_1ghz/report.json says PASS
  goals period_ns | 1 (at most 1)

Figures
-------

Each figure comes from the run's ``report.json``, or from an own check where
the row says so. The 1.2 column is release 1.2's clean run (tile and ECO'd
top).

==========================================  ============  ==============  ==============
Figure                                      Limit         Release 1.2     1 GHz grade
==========================================  ============  ==============  ==============
tile setup SS, hold FF (ps)                 no violation  +80.9, +9.2     +38.1, +9.3
top setup SS, hold FF (ps)                  no violation  +113.6, +11.7   +61.5, +8.2
flat setup SS, hold FF (ps), own check      no violation  +80.9, +9.2     +38.1, +9.3
flat worst port path, setup SS, hold FF     no violation  +125.5, +13.4   +62.6, +9.5
tile cells after synthesis                  34,400        17,151          17,221
top's own cells after synthesis             60,000        29,964          29,721
tile cell area (um2)                                      3,122.5         3,132.7
top cell area (um2)                                       7,916.4         7,850.4
top wire length (um)                                      835,773         799,250
tile power at TT (mW)                                     5.12            6.04
block power at TT (mW)                                    115.96          131.02
IR drop, tile, VDD and VSS                  1.0%          0.25%, 0.28%    0.39%, 0.32%
IR drop, top, VDD and VSS                   2.0%          1.17%, 1.76%    1.37%, 1.89%
IR drop, tile plus top, own check           3%            1.42%, 2.04%    1.76%, 2.22%
SLVT share, tile and top, own check         32%           6.0%, 2.2%      1.1%, 4.5%
binary64 latency (cycles)                   44            42              42
binary64 results a cycle                    1.6           1.655           1.655
mutants caught, tile (all, control)         85%, 70%      28/30, 16/20    28/30, 16/20
mutants caught, top (all, control)          85%, 70%      27/30, 18/20    27/30, 18/20
line and branch coverage, top               90%           99.75, 99.69    99.75, 99.69
==========================================  ============  ==============  ==============

The top's worst setup path is ``res2_ready`` into the reorder buffer's output
word (``g_reorder[2].u_reorder.word[96]``) and its worst hold path
``req3_data[4]`` into the request queue at FF. Clock skew at the port
registers is 12.2 ps at SS against the limit of 50 ps, and the worst clock
slew at TT is 21.4 ps. The top's VSS drop, 1.89% of its 2.0%, is worst at the
SRAM of core 3; the grade keeps release 1.2's grid, since it meets. The top
has 799,251 um of wire, 32,700 um less than release 1.2's base top
(831,949 um), near the 34,000 um that release 1.1's wire-length trace
expected from the port buffer rows alone.

The power is that of the workload at 1.000 ns: 131.0 mW for the block, of
which the macros draw 111.5 mW (the twelve tiles 72.5 mW by their own run,
the four SRAMs 39.0 mW by their Liberty with the 16 mW allowance for
analysis) and the top's own cells 19.6 mW. It rests on
activity without cell delays and on typical-only SRAM views, so it is an
estimate, as at 900 MHz.

Own checks
----------

``make grade-own-checks-1ghz`` and its parts, on the finished layouts and
both runs' reports, all passed: SLVT share at both levels, the operand file's
area (25.5%) and exceptions (none reach it), the scan shift and chain order
through all five chains of the top with its tiles (chain 3 holds 15,127
flops), the four-state reset simulation of the patched RTL and of the
netlists, the floorplan and scan check of the finished tile and top (14
spare flops and 6 reset synchronizer flops off the chains by plan), the total
IR drop, flat timing in both modes at SS and FF (12 tiles and 278,384 cells,
0 of 123,300 endpoints failing), and the equivalence of both finished
netlists with the patched RTL (12 s and 20 s). ``make
grade-check-tile-ir-sources grade-check-top-ir-sources`` confirmed that both
levels' committed IR feed points hold for the grade's layouts, and ``make
grade-handoff-tile grade-handoff-top`` wrote and read back both hand-off
folders.

A fresh build
-------------

A fresh clone of ``1717208`` with ``build/`` linked to an empty folder built
both lines with ``make handoff-tile handoff-top handoff-eco grade-handoff-tile
grade-handoff-top THREADS=8`` in 14 min 51 s. ``make check-release-sums``
passed on it (45 files equal to release 1.2's), and the grade's 30 files that
were compared (both hand-off folders, both finish DEFs and GDS, both
synthesized netlists and the tile's LEF) are byte-identical to those of the
development build that the runs above signed off.

With the release bars
---------------------

On that fresh clone, with the locked copy beside it, the grade's two
configurations then ran whole with ``--release``, one after the other
(``-j 8``, 82 min 20 s together)::

  SIGNOFF PASS dsu_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed in both, and the record check compared every recorded
figure (19 and 20 items) within its 2%. ``make grade-own-checks-1ghz THREADS=4`` on the same build
then passed every own check of the grade in 20 min 42 s, with the same
figures as on the development build (flat timing +38.1 ps setup at SS and
+9.3 ps hold at FF, total IR drop 1.76% and 2.22%, both finished netlists
equivalent to the patched RTL). This is not the release run, which must
build and sign off both lines in one ``make signoff``, but it shows the
grade's part of it on the same files.

CI
--

``.ci/run`` from a fresh clone of ``37c12c2`` with this job's ``scripts/ci``,
an empty HOME and the locked copy beside it, confined to six cores at low
priority beside the two sign-off runs: 17 passed, 0 failed, in 56 min 15 s.
The grade's function steps took 219 s and 227 s, and its early runs passed.

Not run
-------

No clean ``make signoff`` of both lines has run yet, so release 1.3 is not
declared. DRC ran on the windows that sign-off drew (36 of the tile's 64,
205 of the top's 1,024). Crosstalk is not measured.
