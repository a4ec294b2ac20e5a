Three faults of the top, mended in both lines
=============================================

Three faults of the top's RTL were seen at the ports of both lines, on the
900 MHz line's ECO'd top of release 1.2 and on the grade's ECO'd top of
release 1.4. The tile does not take part in any of them. We mended the RTL by
patches in ``eco/top_fixes/``, over the released patches, added a bench test
for each, and built both lines' tops again from the mended RTL instead of a
third ECO. Every figure below comes from the development build of this job,
on commit ``8f58140`` or the working tree just before it, unless it names
another run.

Faults and fixes
----------------

**Tile choice.** ``dsu_tile_pick`` put a tile in its first class with six or
more free entries, which means an idle engine only at three engines. At
four, a tile with five free entries also has an idle engine but was ranked
with tiles holding four or five elements, and lowest index first then gave
the element to a tile whose engines were all busy. A lone core at one request
a cycle, binary64 divides alternating with 0/x, piled about 18 elements onto
one half, and from about the 25th divide every element waited about 16 cycles
for an engine and took 59 cycles against the limit of 44. The class is now
``TILE_ENTRIES - TILE_ENGINES + 1`` free entries, five at four engines.

**Settings written during a core-domain reset.** The register side of
``dsu_settings_cdc`` reloads its hold register only while its request and the
synchronized acknowledge are both low. With the core domain in reset the
acknowledge is 0, so a request raised before a write stayed up with the old
word, and the core side took it at its release and opened the ports. With
only tile 1 enabled before ``rst_n`` rose, ``TILE_BUSY`` read 0x27F to 0x6FF
for about 15 cycles, and in the grade a ``SINGLE_ISSUE`` written during the
reset was not in force for the first issues. The core side now answers the
first transfer after its reset without taking it. The register side loads
the next one after that acknowledge, so it holds every write made before the
release, and the ports open once it is taken.

**The last turn of a round.** ``dsu_scheduler`` started a new round only in a
cycle in which no core with a waiting element had a turn left. Three cores
at share 1 took two cycles a round, one of them with one issue, so the block
returned 1.500 results a cycle. When the first pick takes the round's last
turn, the second pick now opens the next round among the other waiting
cores, every core's turns reload in that cycle, and the second pick's issue
counts against the new round.

Bench
-----

Three tests are new. The tile-choice stream ends the ``latency`` run, the
settings written during a core reset end the ``core_reset`` run, and
``workload`` measures cores 0 to 2 after all four and reports the smaller
rate. The first two began as runs of their own, ``tile_choice`` and
``reset_settings``, and passed a whole sign-off of the 900 MHz line so. The
grade's tile sign-off then failed its design check (``bench/runs: 14 runs (at
most 12)``), so they moved into the existing runs, and the settings test
first puts both domains in reset as at power-up. The 900 MHz bench has ten
runs (20 s together) and the grade's twelve (30 s).

Each new test was run on the released RTL and on the mended RTL of both
lines, on its own seed and on seeds 20 to 39 as a run of its own, and on
three trees with one fix each: it fails until its own fix is in. After the
move, ``latency`` and ``core_reset`` fail again on the released RTL of both
lines and pass on the mended. First failing lines on the released RTL::

  core 2 alone at full rate: 12 of 60 binary64 elements over the 44-cycle limit, from element 49 at 59 cycles, worst 59
  TILE_BUSY from start-up with tiles 002 enabled: 7 of 64 reads show tiles 6fd, the first is read 14 at 00000009
  issue shares 000011f1 written during a core reset: core 0 of weight 1 taken 15 times in the first 16 cycles of issue, against core 1 of we...
  binary64 throughput 1.655 results a cycle with four cores and 1.501 with three, below 1.6 for 4 engines

In the grade the equal elements of two cores, waiting during a pulse that
writes ``SINGLE_ISSUE``, returned in the same cycle (two issues in one
cycle).

====================================  ===============  ==============
Test                                  Released RTL     Mended RTL
====================================  ===============  ==============
tile-choice stream, worst latency     59 cycles, FAIL  42 cycles
settings written during a core reset  FAIL             pass
``workload``, four cores              1.655            1.655
``workload``, three cores             1.501, FAIL      1.654
every released run, both lines        pass             pass
====================================  ===============  ==============

The grade's ``core_reset`` run also keeps its earlier loop, which judges a
write during a core reset only once ``STATUS`` bit 1 has fallen. A write in
the first few ``cfg_clk`` cycles of a reset is not aimed at by any run.

Layout
------

We built both tops again from synthesis rather than by a third ECO, with the
flow, floorplan, grid and constraints unchanged. The round-robin and
tile-choice changes reach the scheduler's pick logic and all twelve credit
compares, far more logic than the earlier ECOs changed, and a new run takes
about two minutes a top here. No ECO was tried. The
tiles' views, DEF, GDS and hand-off files each equal their release's sums
(17 files in each line). The check of those sums was seen to fail once on a
hand-off netlist with a line added and a file added to the tile's hand-off
folder::

  handoff/dsu_tile/dsu_tile.v: FAILED
  900 MHz line tile FAIL, the build differs from signoff/release_1.2.sha256

==========================================  ===============  ===============
Figure (flow at finish, sign-off slack)     900 MHz top      1 GHz top
==========================================  ===============  ===============
top's own cells after synthesis             29,909           29,771
flow setup at SS, hold at FF (ps)           +115.2, +11.8    +52.8, +10.6
sign-off setup at SS, hold at FF (ps)       +116.6, +11.1    +60.5, +11.0
==========================================  ===============  ===============

The released tops read +113.6 / +11.7 ps (ECO'd top of release 1.2) and
+60.1 / +7.6 ps (ECO'd top of release 1.4) in their clean runs. The
project's equivalence check proved each finished top equal to its patched
RTL (13 s and 12 s), and sign-off's crossings, structure, rtl, equiv and size
checks passed on both before the whole runs.

Sign-off
--------

Run "1.5 record" was the whole sign-off of the four configurations with
``--record``, one at a time on 12 cores, on the development build. Two
attempts failed before it and were mended:

- The first tile run could not build its bench. The tile configurations took
  the tile's RTL and ``dsu_pkg`` from ``rtl/``, while their bench now reads
  the patched top, whose register block needs release 1.2's
  ``REG_TILE_BUSY``::

    error run: the bench does not build: %Error: build/vaquita_dsu/top_src/rtl/dsu_regs.sv:67:7: Can't find definition of variable: 'REG_TILE_BUSY'

  Both tile configurations now read every file from the top's patched copy,
  whose tile modules equal ``rtl/``.
- The grade's tile run failed its design check, ``fail bench/runs: 14 runs
  (at most 12)``. The two new tests moved into the ``latency`` and
  ``core_reset`` runs (see Bench). The 900 MHz tile and top had passed with
  twelve runs. Their recorded bench figures are those of the ten-run bench
  too, and CI on ``e90ab33`` ran their function checks with ten runs.

==========================  ==========  =========  ==========  ==========  ==========
Configuration               Setup (SS)  Hold (FF)  Wire (um)   Power (TT)  Checks
==========================  ==========  =========  ==========  ==========  ==========
``dsu_tile``                +80.9 ps    +9.2 ps    122,070     5.03 mW     27 passed
``vaquita_dsu``             +116.6 ps   +11.1 ps   824,718     116.50 mW   29 passed
``dsu_tile_1ghz``           +38.1 ps    +9.3 ps    126,437     6.07 mW     27 passed
``vaquita_dsu_1ghz``        +60.5 ps    +11.0 ps   808,833     132.48 mW   29 passed
==========================  ==========  =========  ==========  ==========  ==========

Each ended ``SIGNOFF PASS``, with the record check not applicable in a
recording run. The tiles' power rose by about 0.5% because the workload run
now ends with the three-core measurement (6,092 ns of activity in place of
2,124 ns). The 900 MHz line's own checks passed on this build, with flat
timing at +80.9 ps of setup (inside a tile) and +4.9 ps of hold at FF on the
port path from ``req1_data[0]`` into the request queue, against +9.2 ps
inside a tile for release 1.2. The west-edge pins moved, because the pin
placer orders them from the new netlist: ``clk`` is on M4 at y = 80.076 and
``cfg_clk`` on M6 at y = 80.144 in the 900 MHz top.
