Own checks on bad inputs
========================

Every check that the project writes for itself has to be seen to fail once.
For each make target below we made a copy of a good input with one mistake
that a real run could make, and ran the target through make on that copy.
The good inputs were the tile's and the top's place, gpl and finish
checkpoints, the stage netlists written from them, the tile's sign-off
report and a copy of the top's. Copies and outputs went to
``build/own_fail/``, and the checks found them by the usual make variables,
for example::

  make check-slvt-tile BUILD=build/own_fail/slvt
  make check-ir-total TILE_SIGNOFF=build/own_fail/ir/tile_over TOP_SIGNOFF=<top's sign-off output>
  make check-opfile-exceptions OWN_DIR=build/own_fail/opfile_exceptions/own OPFILE_SDC="<four copies>"
  make -o build/own_fail/floorplan_top/vaquita_dsu/place/vaquita_dsu.odb \
    check-floorplan-top BUILD=build/own_fail/floorplan_top

The floorplan targets depend on the stage's ``.odb``. In a scratch build
folder make would rebuild it from synthesis on, so it was named with ``-o``.
Flat timing, the tile's IR sources, and the floorplan check's utilization and
chain items had been seen to fail before, and were not repeated.

Results
-------

Every run ended with make's exit status 2, from a recipe that returned 1.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - target
     - bad input
     - line printed
   * - check-slvt-tile
     - tile place DEF, every second R or L cell swapped to its SL master
     - ``dsu_tile slvt_share_pct FAIL  53.4% of 19089 cells (at most 32%)``
   * - check-slvt-top
     - top place DEF, the same swap
     - ``vaquita_dsu slvt_share_pct FAIL  52.4% of 46697 cells (at most 32%)``
   * - check-opfile-area
     - tile place DEF with every ``g_engine`` cell and its net terminals
       removed, as if synthesis had swept the engines
     - ``dsu_tile opfile_area_pct FAIL  49.1% of 1628.3 um2 (at most 35%)``
   * - check-opfile-exceptions
     - SDC copies: a two-cycle ``set_multicycle_path`` from the operand
       file's entries to the engines' divisor registers, a
       ``set_false_path -to`` those registers that does not name the operand
       file, and a ``set_disable_timing`` on entry flops in shift mode
     - ``dsu_tile.sdc opfile_exceptions FAIL  2 of 2 exceptions reach u_opfile``,
       ``dsu_tile.func.sdc ... FAIL  1 of 2``, ``dsu_tile.shift.sdc ... FAIL  1 of 2``
   * - check-scan-tile
     - tile place netlist, SI of chain 1's flop 500 tied to its own QN
     - ``scan chain 1  FAIL  992 flops, 96 of 96 bits wrong, first at bit 0``
   * - check-scan-top
     - top finish chain file with chains 0 and 3 swapped
     - ``scan chain 0  FAIL  15112 flops, 43 of 96 bits wrong``,
       ``scan chain 3  FAIL  15123 flops, 48 of 96 bits wrong``
   * - check-reset-x
     - RTL copy in which the request queue's ``entry_valid`` has no reset
     - ``reset_x core outputs      FAIL  3756 unknown in 977 cycles``,
       ``reset_x transfers         FAIL  16 requests, 0 0 0 0 results``
   * - check-reset-x-netlist
     - tile place netlist in which the reset term of ``u_ctrl.done[3]`` is
       tied to 1 (its AND3 input ``B``)
     - ``reset_x core outputs      FAIL  3764 unknown in 977 cycles``
   * - check-ir-total
     - tile report with a VSS drop of 1.35% (0.28% in the good report)
     - ``ir_drop_total_pct VSS  FAIL  3.12% (at most 3.0%), tile 1.35% and top 1.77%``
   * - check-ir-total
     - tile report without its ``ir`` section
     - ``check_ir_total: ... has no ir check; it was not run at this level``
       and ``check_ir_total: FAIL``
   * - check-floorplan-tile
     - tile gpl DEF with ``issue_data[0]`` on the east edge, an unconnected
       plain ``DFFHQNx1`` added, and one scan flop's SE moved onto ``rst_n``
     - ``pins bus FAIL ... 1 misplaced``, ``scan flops FAIL ... 1 plain flops
       eco_hold_q``, ``scan enable FAIL  1 scan flops with SE not on scan_en``
   * - check-floorplan-tile
     - tile gpl DEF with an extra output port ``debug_out`` on the east edge
     - ``pins other FAIL  1 ports with no side planned debug_out``
   * - check-floorplan-tile-final
     - tile finish DEF with one M5 segment of net ``_0001_`` moved to M6
     - ``routing layers FAIL ... 1 above net _0001_ on M6``
   * - check-floorplan-top
     - top place DEF with ``u_tile_2`` moved 6.9 um west and ``u_tile_1``
       1.8 um west, away from the column
     - ``channels FAIL  widest 12.066 um, limit 10.0 um``, ``keep-outs FAIL
       1642 cells over a tile or SRAM``
   * - check-floorplan-top-final
     - top finish DEF with ``req0_valid`` on the south edge, ``u_tile_4`` in
       FN and core 1's SRAM in FN
     - ``pins core 0 FAIL ... 1 misplaced, first req0_valid on south M7``,
       ``macros tiles FAIL ... u_tile_4 MY, not R0``, ``macros SRAMs FAIL
       ... g_reorder\[1\]... MY, not R0``

Each run also passed the items that the mistake does not touch, for example
utilization and chains in the tile's gpl run, and both reset runs kept
``register outputs`` and ``register port`` at PASS. The good RTL and the good
place netlists still give ``RESET X PASS`` with the bench as changed below.

Findings
--------

The four-state reset bench hung on the bad RTL. With ``entry_valid``
unknown, ``req0_ready`` never rose, and ``send_requests`` waited for it
without limit. The run printed no result line for 33 minutes while the
tile controllers' assertion ("issue into an entry that is not free") filled
the log with 84 GB, and we stopped it by hand. A check that hangs never
fails, so we bounded the loop in ``tests/reset_x_tb.sv`` to 200 cycles for
each port (``SEND_CYCLES``). The same input then ended with the FAIL lines in
the table.

Two more gaps were seen in the scripts, but not run:

- The scan checks take only each chain's length and inversion from the chain
  file. A chain file with two chains swapped that have the same length and
  inversion (tile chains 0 to 2, top chains 0 to 2) passes, although the
  netlist itself is still tested in full. The order check below closes this.
- The floorplan check skips a facing macro whose gap is negative, and
  keep-outs counts only standard cells, so two overlapping tiles would pass
  both items. Sign-off's placement check should catch an overlap.

A first attempt at the exception case, a false path from the ``issue_data``
ports to the engines' divisor registers, passed. That was right, because the
issue bus is registered at the tile's edge and no such path passes through
the operand file.

Top IR feed points
------------------

The top's IR feed points (675, nine under each of 75 bump pads) are now
written by ``scripts/top_ir_sources.tcl`` from the bump and M9 settings and
the floorplan's die, and ``make check-top-ir-sources`` (part of ``make
signoff``) compares them with the committed
``signoff/vaquita_dsu.ir_sources.toml``. The generated points equal the ones
that top sign-off 4 read. With the bump pitch set to 40 um in a copy of the
settings, kept in a scratch folder outside the checkout (``SCRATCH`` below)::

  make check-top-ir-sources TOP_IR_SETTINGS=SCRATCH/bad_bump_settings.tcl

  top_ir_sources: VDD 64 bumps, 576 points
  top_ir_sources: VSS 45 bumps, 405 points
  top IR feed points FAIL, signoff/vaquita_dsu.ir_sources.toml differs from .../floorplan/ir_sources.toml: run make top-ir-sources

make exited with status 2, and the same target on the real settings passed.
A DEF without a ``DIEAREA`` line and a missing DEF stopped the generator
(``no UNITS or DIEAREA line``, ``can't read``).

Scan chain order
----------------

The scan targets took only each chain's length and inversion from the chain
file, so a file with two equal chains swapped passed. ``check-scan-tile`` and
``check-scan-top`` now also check the order. ``scripts/scan_shift_args.tcl
-probes`` reads the chain files and the stage netlists and writes
``scan_order.svh`` into the level's folder under ``build/own_checks/``. The
file holds one probe per chain flop (``dut.<instance>.QN``, at the top
``dut.u_tile_N.<instance>.QN`` for tile flops), complemented where the QN
output and the inversions from ``scan_in`` add up to one. After the shift
test the bench feeds every chain its own stretch of one maximal-length
sequence (x^17 + x^14 + 1). Once the longest chain is full, it reads all
probes on 18 further cycles. A run of 18 bits of that sequence never recurs
and is never the complement of another run, so a flop on the wrong chain or
position, or behind the wrong inversions, reads a different run. At the top
a position counts flops from ``scan_in`` through the tiles, so the top
file's position 100 of chain 2 is flop 11992 (12 tiles of 992 come first).
A name that the netlist does not hold, and a line that can't be read, stop
the generator before the simulation.

The good inputs were both levels' finish chain files and the stage netlists
written from the finish DEFs. Each bad file changes one thing in a copy, and
the targets were run as::

  make check-scan-tile TILE_CHECK_STAGE=finish TOP_CHECK_STAGE=finish THREADS=4 \
    SCAN_TILE_CHAINS=SCRATCH/scan_order/bad_tile_chains.txt
  make check-scan-top TILE_CHECK_STAGE=finish TOP_CHECK_STAGE=finish THREADS=4 \
    SCAN_TOP_CHAINS=SCRATCH/scan_order/bad_top_chains.txt

Every bad run ended with make's exit status 2. The shift test still passed
on every chain in the four swap cases.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - target
     - bad chain file
     - lines printed
   * - check-scan-tile
     - tile chains 0 and 2 swapped (992 flops each, not inverting)
     - ``scan order chain 0 position 0  FAIL  u_opfile.g_entry[3].high_q[9]$_DFF_P_ holds the bits of chain 2 position 0``,
       ``scan order chain 0  FAIL  992 of 992 flops hold other bits``,
       ``scan order chain 2  FAIL  992 of 992 flops hold other bits``,
       ``SCAN FAIL: 2 of 8 chain tests``
   * - check-scan-tile
     - tile chain 1, flops at positions 40 and 700 swapped
     - ``scan order chain 1 position 40  FAIL  g_engine[3].u_engine.step[21]$_SDFFE_PP0P_ holds the bits of chain 1 position 700``,
       ``scan order chain 1 position 700  FAIL  g_engine[1].u_engine.element_exponent[0]$_DFF_P_ holds the bits of chain 1 position 40``,
       ``scan order chain 1  FAIL  2 of 992 flops hold other bits``
   * - check-scan-tile
     - tile chain 3 position 500 renamed from ``staged_carry_upper[55]`` to ``[75]``
     - ``scan_shift_args: chain 3 position 500: no flop g_engine[1].u_engine.staged_carry_upper[75]$_DFF_P_ in dsu_tile``
   * - check-scan-tile
     - line 1201 without its inverting column
     - ``scan_shift_args: .../bad_tile_line.txt:1201: 3 fields where 4 are expected: 1 208 u_opfile.g_entry[7].high_q[1]$_DFF_P_``
   * - check-scan-top
     - top chains 0 and 1 swapped (15111 flops each, inverting)
     - ``scan order chain 0 position 11904  FAIL  g_queue[0].u_queue.g_entry[0].request_q[21]$_DFF_P_ holds the bits of chain 1 position 11904``,
       ``scan order chain 0  FAIL  3207 of 15111 flops hold other bits``,
       ``scan order chain 1  FAIL  3207 of 15111 flops hold other bits``,
       ``SCAN FAIL: 2 of 10 chain tests``
   * - check-scan-top
     - top chain 2, file positions 100 and 2000 swapped
     - ``scan order chain 2 position 11992  FAIL  g_queue[3].u_queue.tag_slot[4]$_DFF_P_ holds the bits of chain 2 position 13892``,
       ``scan order chain 2 position 13892  FAIL  g_queue[1].u_queue.g_entry[1].request_q[109]$_DFF_P_ holds the bits of chain 2 position 11992``,
       ``scan order chain 2  FAIL  2 of 15111 flops hold other bits``

In the top's chain swap only the 3207 flops of the top itself fail. The
tiles' parts of chains 0 and 1 are still right, because a ``u_tile_N`` entry
stands for the tile chain with the top chain's number. The bench lists at most
ten failing positions per chain.

On the real chain files both targets pass, in 22 seconds together with
four threads (the top's simulation alone took 9 seconds before the order
test and 18 after it)::

  scan order: 3969 probes in .../own_checks/dsu_tile/scan_order.svh
  scan order chain 0  PASS  992 flops hold their positions' bits
  scan order chain 3  PASS  993 flops hold their positions' bits
  SCAN PASS
  scan order: 60553 probes in .../own_checks/vaquita_dsu/scan_order.svh
  scan order chain 0  PASS  15111 flops hold their positions' bits
  scan order chain 3  PASS  15124 flops hold their positions' bits
  scan order chain 4  PASS  96 flops hold their positions' bits
  SCAN PASS

We also cleared the inverting column of tile chain 0 position 500 and ran
the simulator directly. The shift test failed on chain 0 (96 of 96 bits
wrong), and the order test listed position 501 onwards as holding their own
bits inverted (491 of 992 flops). The place stage's chain files were not
run.

Hand-off mode SDCs and the count of added cells
-----------------------------------------------

The view read-back now also reads each level's hand-off mode SDCs without the
sign-off helper. On the top's finished build, with a copy of the ``func`` file
that sources the helper (kept in ``SCRATCH``)::

  make handoff-top THREADS=4 \
    HANDOFF_TOP_SDCS="SCRATCH/vaquita_dsu.func.sdc build/handoff/vaquita_dsu/constraints/vaquita_dsu.shift.sdc"

  check_views vaquita_dsu: func: SCRATCH/vaquita_dsu.func.sdc sources other files (source /opt/signoff/sdc.tcl)
  check_views vaquita_dsu FAIL: faults 1; netlist 1010 ports, ... mode SDC func, shift
  make: *** [Makefile:311: handoff-top] Error 1

With the written files the same target gives ``check_views vaquita_dsu
PASS``. On the tile, a missing mode file, a constraint on a port that does not
exist (``issue_bogus``), a ``set_driving_cell`` bound to the slow library and
a ``shift`` file without its clocks each failed the read-back in the same way
(``cannot read``, ``port 'issue_bogus' not found``, ``not read: [ERROR
STA-0115]``, ``3969 unclocked register/latch pins``).

``scripts/count_repair_buffers.tcl`` now reads every stage of the top. It
stopped on a layout folder without the clock tree stage's DEF, and on a route
DEF with one hold buffer renamed::

  count_repair_buffers: cannot read SCRATCH/bad_missing/vaquita_dsu/cts/vaquita_dsu.def
  count_repair_buffers: FAIL

  count_repair_buffers: route: buffer stray27375 (BUFx2_ASAP7_75t_R) has no name of the repair
  count_repair_buffers: FAIL
