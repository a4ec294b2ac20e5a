Design review
=============

The table holds the faults found in the plan before design work began. Each
came with a case that failed on the plan as it then stood, and the plan and
the specification carry the fixes. Findings R1 to R5 came from the first
review of the plan, and cases S1 to S5 from a later reading of the plan and
the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - binary32 1.0/3.0 in RNE with 13 iterations: the quotient 1/6 leads at 2^-3, so the round bit is lost and the result is ``0x3EAAAAAA``, not ``0x3EAAAAAB``
     - high
     - iteration counts derived from the start-up: 28 (binary64), 14 (binary32), 7 (binary16)
     - bench ``+test=directed`` (1.0f/3.0f RNE is ``0x3EAAAAAB``), random binary32 divides with x < d in RNE and RMM in ``+test=random``
   * - R2
     - the top's own cells are far over 15,000: the sideband alone is 8,704 flops and about 4,400 cells of head read muxes
     - high
     - the top is counted at about 24,000 cells and the column is sized for it. After the first synthesis the plan was corrected to 30,000 cells (limit 60,000), and the tile's to 17,200 at four engines (limit 34,400)
     - the top's first synthesis, counted by unit in ``runs/cells-by-unit.rst`` (29,731 cells), and sign-off's size check at every run
   * - R3
     - the tile outline is too small for 54%: scan, placement, tree and repair grow 3,500 um2 to 4,200 to 4,900 um2, or 58 to 68% of 92 x 78 um
     - high
     - outline sized from the first placed tile with scan flops and repair, plus 10%, and sized again from the routed tile
     - ``make check-floorplan-tile-final`` on the finished tile (54.7% at 79.488 x 75.6 um), recorded in ``runs/2026-12-20-tile-outline.rst``; CI checks the placed tile
   * - R4
     - a synchronous reset cannot clear state behind a closed clock gate: after ``rst_n`` alone, stale valid bits in gated rows drain old values early and a stale tile entry returns a credit never issued
     - high
     - clock gates on data registers only. Valid, busy, pointer and credit state on the ungated clock. Every gate's enable includes the reset
     - bench ``+test=core_reset`` (``rst_n`` alone with the reorder buffers full and engines mid-element), sign-off's gate-level runs from all ones on the synthesized and final netlists, and the four-state reset simulation (``make check-reset-x`` and ``check-reset-x-netlist``)
   * - R5
     - a port takes a transfer after reset asserts: with ``req0_valid`` and ``req0_ready`` at 1 the core counts an element that the reset then loses
     - medium
     - handshake outputs ANDed with the domain's reset synchronizer output, stated in ``interface.rst``
     - bench ``+test=core_reset`` and ``+test=cfg_reset``: each reset asserted mid-cycle with valid held, and an access in the first cycle after release
   * - S1
     - after ``rst_n`` alone a disabled tile gets work until the settings cross again, because the core copy resets to all enabled
     - high
     - the core domain opens its ports only after it has loaded the current settings, or the reset values if the register domain is in reset
     - bench ``+test=core_reset``; assertion in the scheduler that no element goes to a disabled tile or before settings load
   * - S2
     - asynchronous reset assertion gates ``res0_valid`` at any phase of ``clk``, so the running core can sample it inside its setup window
     - medium
     - assertion synchronized as well as release, through two plain flops, and the same output drives the logic and the handshake gates
     - bench ``+test=core_reset`` and ``+test=cfg_reset``: handshake outputs checked steady between edges
   * - S3
     - the register port's handshake has two readings, and a master that keeps ``cfg_req`` high loses its second access on a four-phase block
     - medium
     - one access completes at each edge with ``cfg_req`` and ``cfg_ack`` both 1; ``cfg_ack`` lasts one cycle an access
     - bench ``+test=registers``: back-to-back accesses with ``cfg_req`` held at 1
   * - S4
     - the drop along a tile's M5 straps between M6 crossings is in neither IR share: at 27 um spacing 4.1 mV (0.65%) more, so levels passing at 1.0% and 2.0% total 3.65%
     - medium
     - the top's M6 strap positions fixed before the tile is hardened, and the tile's IR analysis fed only at those crossings
     - the tile's sign-off takes its feed points only where the top's M6 straps cross its M5 straps (``signoff/dsu_tile.ir_sources.toml``, written by ``make tile-ir-sources`` from the finished tile and the top's M6 settings, and held to the finished tile by ``make signoff``), and ``make check-ir-total`` adds the two levels' drops
   * - S5
     - an issue share written as 0 is undefined and can hang a core whose requests are never issued
     - medium
     - a written 0 is stored and read back as 1
     - bench ``+test=registers``: 0 written while that core has requests waiting

Release 1.2 adds the ``TILE_BUSY`` register to the routed top of release 1.1
by a functional ECO. Its plan was reviewed in the same way before the ECO was
written, and two faults were found, E1 and E2 below. The disable-and-drain
procedure, each reset alone in the core domain, the cell goal and the
constraints were worked through and held. The procedure keeps three
``cfg_clk`` cycles of margin with the slowest resolution of both
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - the planned ``[frozen]`` table keeps ports, pins, pin order, outline and placement and lists the clock tree's new sinks under ``except``. Placement compares only the start DEF's cells, so the 36 new flops match no change, and an ``except`` name that matches no change fails the check
     - medium
     - ``clock_tree`` is kept too, so that the new sinks are real changes to list, and the removed cells stay under ``except`` with their reason
     - the ECO's sign-off run: ``frozen`` passes with the ``except`` list of ``signoff/vaquita_dsu_eco.toml``, and failed with the list left out (removed cells under placement, new sinks under the clock tree)
   * - E2
     - ``TILE_BUSY`` reads 0 for a busy tile in the first access after a register-domain reset: with synchronizers that reset to 0, an access in the first cycle after release loads its word while stage 2 still holds 0, which is the unsafe answer
     - medium
     - the twelve synchronizers reset to 1, so ``TILE_BUSY`` reads 0xFFF until the second ``cfg_clk`` edge after release, as ``interface.rst`` states
     - the ECO's bench, ``+test=cfg_reset``: ``cfg_rst_n`` alone in mid-traffic with loaded tiles, a read in the first cycle after release (0xFFF) and the reads after it; it failed with the synchronizers reset to 0 (``runs/2026-12-21-eco-tile-busy.rst``)

Two notes from the review bind the design without being faults. A tile's
enable only stops new issue to it, and never stops or gates a tile that holds
elements, since that would stall every core's in-order drain. The 29-cycle
engine period holds only if the last iteration writes the staging register
directly: a separate hand-off cycle gives 36/30 = 1.200 results a cycle, which
misses once the fill time is counted.

Release 1.3 adds a 1 GHz speed grade beside the 900 MHz line. Its plan was
reviewed in the same way, and the slack shifts at 1.000 ns, the 467 ps left
inside a core port path, the configuration and scan port budgets, the power
figure and the IR figures were recomputed and held. Three faults were found
and fixed in the plan (G1 to G3), one was partly true and is covered by a
required run (G4), and one rested on older text and is not a fault of the
design (G5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - the grade edits the constraints that the 900 MHz configurations read: with the period a setting of both levels' functional SDCs, the signed-off 1.1 and 1.2 configurations would read files that are not the released ones, and a hand-off SDC written from them could change
     - medium
     - the grade has constraint files of its own at each level (``constraints/*_1ghz*.sdc``), and every constraint file of the 900 MHz line stays as released. The flow scripts take the grade's settings only from ``flow/*/settings_1ghz.tcl``, and make holds the 900 MHz line's outputs to release 1.2's SHA-256 sums
     - ``git diff 2ffdb92 -- constraints/`` lists only the grade's new files; ``make check-release-sums``, which failed once on a build with one changed and one added hand-off file (``runs/2026-12-22-grade-1ghz.rst``)
   * - G2
     - two runs are not one sign-off: a separate ``make signoff-1ghz`` would leave the grade outside the one ``make signoff`` from a clean checkout that counts
     - medium
     - ``make signoff`` builds both lines and signs off all five configurations one after another, with every own check of each
     - the release 1.3 clean run: SIGNOFF PASS at all five configurations and every own check in one ``make signoff``
   * - G3
     - spare scan flops fail the scan check: about 420 spares, some of them scan flops, are placed after global placement with tied inputs and join no chain, and the check allowed only the reset synchronizers off the chains
     - low
     - spares carry the prefix ``spare_`` and are listed with the reset synchronizers as the only flops off the chains, in the scan plan (``spec.rst``) and in the check
     - the grade's floorplan and scan check passing with the spares listed, and failing once on a copy of the layout with a spare flop renamed outside the prefix
   * - G4
     - one crossing phase at 1 GHz (partly true): ``cfg_clk`` at 4.0 ns is exactly four core periods, so exact periods would meet every crossing at one phase. The bench runs ``cfg_clk`` 0.15% slow, which still drifts, but only 6 ps a ``cfg_clk`` cycle
     - medium
     - no bench change; the grade's bench runs must show every phase step covered
     - the grade's ``+test=tile_busy`` runs printing their hits by phase step: seed 9 alone leaves step 8 without a hit at 1.000 ns, so the grade adds a second sweep (seed 10), and together they reach all twelve steps, with all runs well within 40 s
   * - G5
     - 1.6 results a cycle unreachable at three engines (not a fault): the plan's early sections still describe three engines a tile, 36/29 = 1.241 a cycle
     - none
     - the design runs at ``ENGINES`` = 4 since the trial synthesis (48/29 = 1.655)
     - the grade's ``+test=workload`` run: 1.655 results a cycle at 1.000 ns

Release 1.4 adds ``SINGLE_ISSUE`` to the grade's top by a metal-only ECO on
its spare cells. Its plan was reviewed in the same way. Each domain's reset
alone, the first access after each reset, the reset-values load and a write in
mid-traffic held, and the spare counts, kinds and flop clocks cover the
logic. Four findings were taken into the plan, two of them partly shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - used spare flops fail the crossing and equivalence checks: the hold bit and the core copy sit in ``spare_regs_*`` and ``spare_scheduler_*`` flops, which match no listed crossing, and the equivalence pairs registers by their RTL names, which the spares lack. ``cfg_wdata[16]`` stays allowed as unread although it is now read
     - medium
     - the ECO's configuration names the spare hold flop (``spare_regs_1_flop``) in the settings word's qualified crossing and drops ``cfg_wdata[16]`` from the unread inputs. The project's equivalence pairs the three spare flops with the patched RTL's registers by the fixed table ``eco/single_issue/spare_registers.txt``, and stops when a new register of the patched RTL has no row or a row names no register
     - the ECO's sign-off runs passing crossings, structure and equivalence; ``make grade-single-issue-equiv`` proving the ECO'd layout netlist equal to the patched RTL, and the table's check failing on a table with a row missing and on one with an unknown register (``runs/2026-12-22-eco-single-issue.rst``)
   * - M2
     - no record of the base that the ECO must be metal-only against (partly true): release 1.2's sums cover only the 900 MHz line, and release 1.3's clean run compared the grade's outputs with the development build by figures
     - medium
     - ``make grade-release-sums`` wrote ``signoff/release_1.3_1ghz.sha256`` (31 files) from a fresh build of the grade, whose top DEF and GDS and tile GDS equal the release review's clean build. ``make grade-check-release-sums`` holds a build to it, and the ECO's logic step does not start until it passes
     - the check passing on the grade's builds, and failing once on a copy with one changed DEF and one added hand-off file (``runs/2026-12-22-eco-single-issue.rst``)
   * - M3
     - side-by-side sign-off runs break the tile-before-top order: a top's ``levels`` check reads its tile's finished run
     - low
     - ``make signoff`` runs the six configurations one after another, tile before top, and the release run has the machine alone
     - the release 1.4 clean run, with ``levels`` passing at each top
   * - M4
     - ``cfg_wdata[16]`` is the longest new wire and no spare stands on its way (partly shown): every spare is in the column, about 265 um from the west pin
     - low
     - the net is routed on M6 and M7 over the channel and the tiles, with the register block's spare BUFx4 as its port buffer at the far end, and its load and slew are reported
     - the ECO's sign-off slew, capacitance and port-buffer items, and the net's figures in the ECO's run record

Release 1.5 mends three faults of the top's RTL in both lines, each shown by
a failing case in the testbench, and builds both tops again from the mended
RTL. The tile does not change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - core 2 alone sends 60 requests, one a cycle, the even ones binary64 divides of normal operands and the odd ones binary64 0/x. From about the 25th divide every element took 59 cycles against the limit of 44, because the first class of the tile choice asked for six free entries, and a tile with three elements and an idle engine ranked with tiles whose engines were all busy
     - medium
     - ``dsu_tile_pick`` puts first a tile with at least ``TILE_ENTRIES - TILE_ENGINES + 1`` free entries (five at four engines), which holds fewer elements than it has engines
     - bench ``+test=latency``, which ends with the same stream, held to the 44-cycle limit
   * - F2
     - ``cfg_rst_n`` released, ``TILE_ENABLE`` = 0x002 written, and ``rst_n`` released 20 ``cfg_clk`` cycles later with every core offering requests. The core side took the settings transfer that was loaded before the write and opened its ports with every tile enabled, so ``TILE_BUSY`` read 0x27F to 0x6FF for about 15 cycles after the ports opened
     - high
     - after its own reset the core side of ``dsu_settings_cdc`` acknowledges the first transfer without taking it and takes the next, which the register side loads after that acknowledge. The ports open once it is taken. The reset values still load directly when the register domain is in reset
     - bench ``+test=core_reset``, which ends with the case above (both domains first put in reset as at power-up), writes during ``rst_n`` pulses in mid-traffic, and in the grade ``SINGLE_ISSUE`` written during a pulse
   * - F3
     - cores 0 to 2 at reset shares, each at one request a cycle. In every other cycle one core was left alone in the round with its last turn, the second issue port stayed idle, and the block returned 1.500 binary64 results a cycle against the 1.6 required
     - medium
     - when the first pick of ``dsu_scheduler`` takes the round's last turn, the second pick opens the next round among the other waiting cores. The turns of every core reload from ``ISSUE_SHARE`` in that cycle, and the second pick's issue counts against the new round
     - bench ``+test=workload``, which runs cores 0 to 2 as well as all four cores and reports the smaller rate
