Clean sign-off of commit 170879d
================================

This is the run that signs the design off: one ``make signoff`` in a fresh
clone of ``170879d``, with ``build/`` linked to an empty scratch folder
(``SCRATCH/build`` below)::

  ln -s SCRATCH/build build
  make signoff THREADS=8 SIGNOFF_CORES=8

It ran from 04:25 to 06:11 on 2026-12-21 (106 minutes), alone on
the machine's 15 cores. ``make signoff`` builds both levels to GDS and their
hand-off views, checks that both levels' IR feed points match what the
finished tile and the top's settings give, runs the whole sign-off of the
tile and then of the top, and runs the own checks on the finished layouts.
Both sign-off runs apply the release bars (``signoff run --release``, each
with its own ``--out``, ``build/signoff/dsu_tile`` and
``build/signoff/vaquita_dsu``), so nothing may be open in them. The pending
list was empty.

The lock check inside the sign-off run passed at both levels (2 of 2 items):
the locked limits were unchanged and the configurations include them.

Verdicts
--------

::

  tile IR feed points PASS, signoff/dsu_tile.ir_sources.toml matches the finished tile
  top IR feed points PASS, signoff/vaquita_dsu.ir_sources.toml matches the settings
  SIGNOFF PASS dsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vaquita_dsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks passed
  check_floorplan: dsu_tile finish, 8 checks, 0 failed
  check_floorplan: vaquita_dsu finish, 14 checks, 0 failed
  make signoff passed

========================  ==========  ==========  ==================================
Step                      Minutes     Verdict     Main figures
========================  ==========  ==========  ==================================
both levels to hand-off   6           built       25 hand-off files, read back
tile sign-off             24          PASS        +80.9 ps setup (SS), +9.2 ps hold
                                                  (FF), IR 0.28%, 54.7% utilization
top sign-off              63          PASS        +56.5 ps setup (SS), +9.8 ps hold
                                                  (FF), IR 1.18% and 1.77%
own checks                13          PASS        flat +56.5 ps setup, +9.2 ps hold;
                                                  IR total 1.42%, 2.05%
========================  ==========  ==========  ==================================

Some lines of the own checks::

  flat_timing func  SS setup       PASS  WNS 56.5 ps, ... 0 of 123216 endpoints failing
  flat_timing func  FF hold        PASS  WNS 9.2 ps, ... 0 of 123184 endpoints failing
  ir_drop_total_pct VDD  PASS  1.42% (at most 3.0%), tile 0.25% and top 1.18%
  ir_drop_total_pct VSS  PASS  2.05% (at most 3.0%), tile 0.28% and top 1.77%
  scan order chain 3  PASS  15124 flops hold their positions' bits
  channels       PASS  widest 8.616 um, limit 10.0 um, 0 wider
  utilization    PASS  54.7% of 5758.3 um2 (54 +- 1% after the clock tree)

The antenna check is N/A at both levels because the kit's technology LEF and
cell LEFs carry no antenna rules. The tile's DRC ran on 36 of its 64 windows,
as the sign-off command chose, and the top's on 205 of its 1,024. Markers of the rules that
stock ASAP7 blocks also break (13,057 in the tile, 342,185 at the top) are not
judged.

Against the last passing runs
-----------------------------

Every hand-off file (25 across both levels) is byte-identical to the build
that tile sign-off 4 and top sign-off 4 read, and every input that those two
runs listed in their reports has the same hash in the clean build. The
figures are therefore the same, except those that the changes since then
move:

==================================  ===================  ===================
Figure                              sign-off 4           clean sign-off
==================================  ===================  ===================
tile setup, hold (ps)               +80.9, +9.2          +80.9, +9.2
top setup, hold (ps)                +56.5, +9.8          +56.5, +9.8
tile mutants, all and control       27 of 30, 16 of 20   28 of 30, 16 of 20
top mutants, all and control        27 of 30, 18 of 20   27 of 30, 18 of 20
tile IR drop                        0.28%                0.28%
top IR drop, VDD and VSS            1.18%, 1.77%         1.18%, 1.77%
top clock slew                      27.8 ps              27.8 ps
top workload power                  117.8 mW             117.8 mW
tile cells, limit                   17,151 of 52,000     17,151 of 34,400
top cells, limit                    29,731 of 30,000     29,731 of 60,000
sustained results a cycle, goal     1.655, goal 1.2      1.655, goal 1.6
die area goals                      none                 6,009.3 of 6,010,
                                                         102,195.3 of 102,200
pending rows                        3                    0
release bars                        not applied          applied
==================================  ===================  ===================

The tile's mutant figure rose because five directed binary64 divides now
catch a carry fault in the rounder's residual sign (``2026-12-20-mutants.rst``).

First attempt
-------------

The same command on a fresh clone of ``106d512`` (clean sign-off 1) built the
same hand-off files and gave ``SIGNOFF PASS dsu_tile`` with the release bars,
with the tile's mutant draw at 27 of 30. Its survivors were then analysed,
and one turned out to be a real gap. We stopped that run during the top's
sign-off (every top check that had finished, up to ``ir``, had passed), added
the directed cases, and started this run from the new commit. CI on a fresh
clone of ``106d512`` with an empty HOME passed 10 steps, 0 failed, in 33
minutes beside the first attempt.

New user's build
----------------

In a fresh clone of ``170879d``, with a login shell whose environment held
only HOME, PATH and ``FLOW_HOME``, ``make handoff-tile handoff-top
THREADS=4`` as the README gives it built all 25 hand-off files in 7 minutes,
with both read-backs passing, and every file equal to this run's. The same
command without ``FLOW_HOME`` stopped in the tile's synthesis, because the
Makefile finds the kit's platform through it. The README now says so.

Not run
-------

``signoff run --release`` was not run again apart from ``make signoff``,
whose two runs are the release runs. The flat timing covers SS and FF only.
