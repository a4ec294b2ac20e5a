Clean sign-off of commit 41b63c7
================================

This run signs release 1.3 off: one ``make signoff`` in a fresh clone of
``41b63c7`` on a newly set-up machine, with the locked copy beside the clone
before the run started and ``build/`` linked to an empty scratch folder::

  ln -s SCRATCH/build build
  make signoff THREADS=8 SIGNOFF_CORES=8

It ran from 09:12 to 14:12 on 2026-12-22 (300 minutes). ``make signoff``
built the tile, the base top and the ECO'd top of the 900 MHz line and the
grade's tile and top to GDS with their hand-off views, checked the 900 MHz
line against release 1.2's sums and both lines' IR feed points, ran the whole
sign-off of the five configurations one after another with the release bars
(each with its own ``--out``), then the own checks of the tile and base top,
of the ECO'd top and of the grade, and counted the cells that the base top's
stages added. The pending list was empty.

Verdicts
--------

::

  900 MHz line PASS, 45 files equal to signoff/release_1.2.sha256
  tile IR feed points PASS, signoff/dsu_tile.ir_sources.toml matches the finished tile
  top IR feed points PASS, signoff/vaquita_dsu.ir_sources.toml matches the settings
  SIGNOFF PASS dsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS vaquita_dsu_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dsu_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks passed
  own checks of the ECO'd top passed
  own checks of the 1 GHz grade passed
  make signoff passed

The lock check passed in all five runs (3, 3, 2, 2 and 2 items), and the
record check compared every recorded figure within its 2% (19, 20, 20, 19
and 20 items). Each run's figures, from its ``report.json``:

=====================  =========  ===========  ==========  ==========  ============  ==========
Configuration          Period     Setup (SS)   Hold (FF)   Cell area   Wire          Power (TT)
=====================  =========  ===========  ==========  ==========  ============  ==========
``dsu_tile``           1.111 ns   +80.9 ps     +9.2 ps     3,122.5     122,070 um    5.01 mW
``vaquita_dsu``        1.111 ns   +113.5 ps    +11.7 ps    7,891.8     831,950 um    115.91 mW
``vaquita_dsu_eco``    1.111 ns   +113.6 ps    +11.7 ps    7,916.4     835,770 um    115.96 mW
``dsu_tile_1ghz``      1.000 ns   +38.1 ps     +9.3 ps     3,132.7     126,440 um    6.04 mW
``vaquita_dsu_1ghz``   1.000 ns   +61.5 ps     +8.2 ps     7,850.4     799,250 um    131.02 mW
=====================  =========  ===========  ==========  ==========  ============  ==========

Cell areas are in um2. The 900 MHz figures equal release 1.2's clean run,
as the byte-identical layouts require, and the grade's equal those of the
development runs "1 GHz record" and "1 GHz release bars".

Own checks
----------

Some lines of the grade's own checks (``make grade-own-checks-1ghz``)::

  dsu_tile slvt_share_pct PASS  1.1% of 19801 cells (at most 32%), LVT 7.3%, RVT 91.5%, ...
  vaquita_dsu slvt_share_pct PASS  4.5% of 40768 cells (at most 32%), LVT 9.5%, RVT 86.0%, ...
  scan chain 3  PASS  15127 flops, 96 bits out as shifted in, inverted
  scan flops     PASS  12961 scan flops, 0 plain flops, 0 off the chains outside the plan;
                 off the chains by plan: 6 reset synchronizer flops, 14 spare flops (spare_*)
  ir_drop_total_pct VDD  PASS  1.76% (at most 3.0%), tile 0.39% and top 1.37%
  ir_drop_total_pct VSS  PASS  2.22% (at most 3.0%), tile 0.32% and top 1.89%
  flat_timing func  SS setup       PASS  WNS 38.1 ps, ... 0 of 123300 endpoints failing
    func SS setup ports          62.6 ps, setup from res2_ready to g_reorder[2].u_reorder.word[96]$_DFFE_PP_/D
  flat_timing shift FF hold        PASS  WNS 9.3 ps, ... 0 of 123256 endpoints failing
    shift FF hold ports          9.5 ps, hold from req3_data[4] to g_queue[3].u_queue.g_entry[0].request_q[4]$_DFF_P_/D
  equivalence of dsu_tile: exit 0 after 10 s
  equivalence of vaquita_dsu: exit 0 after 15 s

The own checks of the tile, the base top and the ECO'd top gave release 1.2's
lines: flat timing +80.9 ps setup at SS and +9.2 ps hold at FF, total IR drop
1.42% and 2.04%, SLVT 6.0% in the tile and 2.2% at both tops, scan shift and
chain order through every chain, and the ECO'd top's layout netlist
equivalent to the patched RTL in 17 s.

CI
--

``.ci/run`` on a fresh clone of ``41b63c7`` with an empty HOME and the locked
copy beside it, confined with ``taskset`` to six cores and at low priority
beside this run's builds and first three sign-off runs, passed 17 steps, 0
failed, in 59 min 23 s. The grade's tile flow took 62 s, and its early
sign-off runs of the tile and top passed.

Not run
-------

The grade's outputs were not compared byte for byte with the development
build, which was on an earlier machine; the record check compared its
figures instead. No picture was drawn from this run. Crosstalk is not
measured at either top or in either line.
