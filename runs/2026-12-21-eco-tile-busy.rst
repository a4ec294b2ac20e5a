ECO: the TILE_BUSY register on the routed top of release 1.1
============================================================

Release 1.2 adds ``TILE_BUSY`` (``0x10``), a read-only word with one bit a
tile that is 1 while the tile holds an element, to the routed and signed-off
top of release 1.1 by a functional ECO. ``eco/rtl.patch`` adds the twelve
core-domain flops ``tile_busy[t]`` (loading ``credit[t] != 8``), twelve
``dsu_sync`` synchronizers that reset to 1 (``g_busy[t].u_busy_sync``) and one
word in the read mux of ``dsu_regs``. ``eco/tb.patch`` teaches the bench the
register. Everything below was built from the checkout with
``make eco-finish handoff-eco THREADS=8`` on the base build of the same
checkout.

The base rebuilds unchanged
---------------------------

The base build of this job and a build of commit ``59e6163`` (release 1.1) in
a clone of its own, both with ``THREADS=8``, gave the same files byte for
byte: the tile's LEF, Liberty at three corners, GDS, DEF, netlist and SPEF,
and the top's finish DEF, GDS, netlist, SPEF, LEF and slow Liberty. Their
SHA-256 sums begin:

======================================  ==================
File                                    SHA-256
======================================  ==================
``dsu_tile/abstract/dsu_tile.lef``      8ce77406850a321d
``dsu_tile/abstract/dsu_tile_ss.lib``   17707c23d5d462f8
``dsu_tile/abstract/dsu_tile_tt.lib``   9b5cc08c67d07e02
``dsu_tile/abstract/dsu_tile_ff.lib``   5631d7c910a213c9
``dsu_tile/finish/dsu_tile.gds``        166a589aa4ac751a
``vaquita_dsu/finish/vaquita_dsu.def``  788e02da71d450b3
``vaquita_dsu/finish/vaquita_dsu.gds``  30d71721341410ad
======================================  ==================

The ECO rebuilds unchanged
--------------------------

A fresh clone of commit ``3e0e9a7`` with ``build/`` linked to an empty folder
built the tile, the base top and the ECO'd top with their hand-off views by
``make handoff-tile handoff-top handoff-eco THREADS=8`` in 10 min 21 s. Every
file of the ECO's stages (the patched netlist, the DEF of each stage, the
finish GDS, netlist, SPEF and chain file) and of its hand-off folder is
byte-identical to those of the build that run "ECO record" signed off, and
the ECO'd top's LEF is byte-identical to the base top's.

How the cones were taken in
---------------------------

The patched RTL is synthesized by the project's script into
``eco_synth/``. The result differs from the base's synthesis in more places
than the patch (the scheduler, return arbiter and request queues changed by a
few cells each, and one register, ``u_settings_cdc.settings_valid``, became a
flop of another kind), so only the changed registers' cones are taken:

- Registers are matched to the base by name without synthesis's suffix for
  the flop's kind. 36 registers are new. An input of a register is changed
  when its cone reaches a new register: the 36 new flops' D inputs and the
  read-data flops ``u_regs.rdata_q[11:0]``, 48 in all.
- The cones hold 211 gates. 76 of them are inverters that turn a register's
  QN into Q, which the base already has on the same registers, so their
  outputs (or a buffered copy near the cone) are used instead. The other 135
  gates are made under the name ``eco_`` and their netlist name.
- A cone's inputs join the base's nets. Where repair has buffered a net, the
  copy whose driver stands nearest the cone's register is taken. The nets
  that the flow keeps untouched (the port nets) are left alone, and their
  buffers' outputs are used.
- The old D nets of the twelve read-data flops are swept back along their
  drivers: 17 cells (15 gates of ``u_regs`` and two slew buffers) drove
  nothing else and were removed.
- The new flops are made as the kit's scan flops, as the base's are after its
  floorplan.

Placement, clock and scan
-------------------------

Each new cell starts at its cone's register. A new flop stands by the base
registers that its cone reads, leaving out nets of more than 16 loads such as
the resets, so ``tile_busy[t]`` starts at tile t's credit counter, and a
synchronizer starts at the read-data flop that reads it. The legalizer then
moved the new cells by 1.5 um on average and 9.3 um at most, with every base
cell locked. All of them stand in the column between x = 240 and 300 um,
beside the credit counters and the register block
(``doc/images/eco_column.png``, the ECO's cells highlighted).

Each new flop joins the clock leaf of the nearest base flop on its clock,
among leaves that no clock gate drives: the twelve busy flops went onto four
leaves of ``clk`` and the 24 synchronizer flops onto ``cfg_clk`` leaves. The
busy flops were put into chain 1 ahead of
``u_settings_cdc.issue_share[15]`` and the synchronizers into chain 4 ahead
of ``u_regs.ack_q``, so no chain's end moved, and the chain file was written
again (chain 1: 3,207 to 3,219 flops, chain 4: 96 to 120).

Repair and routing
------------------

Repair ran at SS and FF on global-route parasitics with every base cell and
every net that the ECO does not touch kept as it is (do-not-touch). It put 26
buffers on 15 of the touched nets for slew, where the new read mux and
flops load copies of the address, reset and scan enable, resized 28 of the
new cells, and found no setup or hold miss. Every net on an added cell lost
its wires and was routed again by incremental global and detailed routing
(85 nets with wires, besides the new ones); the detailed router also moved
some neighbours, which sign-off counts among the nets rerouted. The router
left no DRC marker. The stages took 15 s (logic), 11 s (placement), 28 s
(routing) and 62 s (finish, with the GDS merge) on eight threads.

In the first round repair could still change the base's nets, and on
global-route estimates it saw hold misses on the base's own paths (the tiles'
return data into the return registers, reorder valid bits) that the extracted
base does not have, and added 21 hold buffers there and three more slew
buffers: 221 cells in all. That round went through sign-off with every check
passing but the bench's (run "ECO try 2"), and the slack of the two rounds is
the same, because the worst paths are the base's own.

=================================  ==========  ==========
Figure (sign-off's frozen check)   ECO try 2   ECO record
=================================  ==========  ==========
cells added (goal at most 400)     221         197
cells removed                      17          17
cells resized                      0           0
cells moved (goal 0)               0           0
nets rerouted                      471         427
=================================  ==========  ==========

Sign-off of the ECO'd top
-------------------------

The run "ECO record" took the whole sign-off of ``signoff/vaquita_dsu_eco.toml``
with ``--record`` on this build, after a whole run of the tile had passed on
the same tile GDS (run "tile 1.2 build"), and wrote the ECO's 18 figures to
``runs/signoff.csv``. It ended ``SIGNOFF PASS vaquita_dsu_eco: 30 passed``,
with antenna not applicable (the kit's LEFs carry no antenna rules) and the
record check not compared, as in a recording run, in 70 min 49 s at
``-j 8``. The release bars were not applied in this run, since the sign-off
command takes ``--release`` and ``--record`` only apart::

  PASS  frozen       7 of 7 items passed, 437 s
          note: placement: frozen.except allows 17 changes
          note: clock_tree: frozen.except allows 36 changes
  PASS  gatesim      20 of 20 items passed, 1462 s
  PASS  mutants      2 of 2 items passed, 3508 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS vaquita_dsu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

A second whole run on the same build, with ``--release`` (run "ECO release
bars"), ended ``SIGNOFF PASS vaquita_dsu_eco: 31 passed`` in 66 min 35 s, its
record check finding all 20 figures equal to the recorded ones. Neither run is
the release run, which ``make signoff`` makes from a clean checkout with the
tile and the base top.

The own checks that read the top ran on the ECO'd top, its sign-off reports
and the patched RTL (``make eco-own-checks``): SLVT share, the scan shift and
chain order through all five chains, the four-state reset simulation of the
patched RTL and of the ECO's netlist, the floorplan and scan check, flat
timing, the total IR drop and the equivalence check, all passing.

Against release 1.1's clean run (clean sign-off 3), setup at SS and hold at
FF unless named:

=========================================  ==============  ==============
Figure                                     Release 1.1     ECO'd top
=========================================  ==============  ==============
top setup (SS), hold (FF)                  +113.5, +11.7   +113.6, +11.7
top setup (FF), hold (SS)                  +306.0, +35.9   +305.6, +35.9
flat timing setup, hold                    +80.9, +9.2     +80.9, +9.2
workload power at TT, block                115.9 mW        115.96 mW
the top's own share, less tiles and SRAMs  17.5 mW         17.5 mW
static IR drop, top (VDD, VSS)             1.17%, 1.76%    1.17%, 1.76%
static IR drop, tile plus top              1.42%, 2.04%    1.42%, 2.04%
top cells placed                           42,175          42,355
top cell area                              7,891.8 um2     7,916.4 um2
routed wire                                831,949 um      835,773 um
SLVT share of the top's cells              2.2%            2.2%
mutants caught, all and control            27/30, 18/20    27/30, 18/20
line and branch coverage                   99.75%, 99.68%  99.75%, 99.69%
sign-off of the top at -j 8                62 min          71 min
=========================================  ==============  ==============

The worst paths of the ECO'd top are the base's own, so its slack is release
1.1's. The crossing check found 46 crossings, the twelve busy bits among them,
each through its two-stage synchronizer. The power and IR figures rest on the workload's activity without cell
delays and are estimates, as for release 1.1.

Worst paths through the new logic
---------------------------------

From ``make eco-paths`` (extracted parasitics, ``func`` constraints as the
flow reads them, one corner a session), the worst path through an added cell
in each group:

==================================================================  ==========  ==========
Path group, endpoint                                                SS (ps)     FF (ps)
==================================================================  ==========  ==========
setup, ``cfg_clk``: ``u_regs.rdata_q[0]``                           +1,268.6    +1,698.1
setup, ``clk``: ``u_tile_2/scan_en``, through a new slew buffer     +554.2      +611.6
setup, ``scan_en`` into a synchronizer's SE                         +307.6      +462.2
hold, ``cfg_clk``: a synchronizer's SI                              +77.1       +28.4
hold, ``clk``: ``tile_busy[2]``'s SI                                +95.8       +37.0
==================================================================  ==========  ==========

The paths into the busy flops and from them into the synchronizers' first
stages have more slack than these. The latter cross from ``clk`` to
``cfg_clk`` under the SDC's bound of one core period between the clocks, in
the path-delay group with the scan enable's path above.

Attempts that failed
--------------------

- The first netlist reader missed the macros' bus pins, written as
  concatenations, and names with a ``$`` that synthesis leaves unescaped;
  the first match by full name lost ``settings_valid``, whose flop kind
  differs between the syntheses. Registers are now matched without that
  suffix.
- The scan enable's port net is kept from change, so a new flop's SE is taken
  from the nearest buffer of its tree. Sweeping reached one net twice and
  stopped on a destroyed object; it now works by name.
- Placing each new cell at the mean of everything that it connects to pulled
  the read mux toward the register port's buffers at the west edge and the
  synchronizers into the channel between tiles 7 and 8 (x = 14 to 300 um).
  Start places at the cones' registers replaced it.
- Copying the cones whole made 211 gates, 128 of them inverters; reusing the
  base's inverters left 135.
- The frozen check without its ``except`` list failed as the design review's
  finding E1 predicts: 17 removed cells under placement and 36 new sinks under
  the clock tree (run "ECO try 1").
- The equivalence checker found no relation between the registers within
  1,200 s, and none with the base synthesis's hints either, because the
  layout keeps the base's name for ``settings_valid``'s flop and the hints use
  the patched synthesis's. With that one register renamed in the check's copy
  of the netlist (``scripts/register_map.tcl``), the proof took 22 s. The
  same check of the base's finished top took 25 s.
- The column picture's highlights show only with the GUI loaded, so it is
  drawn by ``openroad -gui`` offscreen.

The patched bench
-----------------

The bench reads ``TILE_BUSY`` after start-up, under load on every core, across
each reset alone in mid-traffic and in the first cycle after each reset, and
checks every read against what ``interface.rst`` states. A new run,
``+test=tile_busy``, drains a loaded tile by the three-step procedure in 12
trials, and in 80 more steps the disable write's ``cfg_clk`` edge through
the ``clk`` cycle in 93 ps steps against a train of eight binary64 requests
into an idle tile. Where the first n elements of a train came out before the
tile was enabled again, with the elements taken on consecutive edges, element
n was issued in the last cycle before the new setting was captured. With seed
9 that happened in 21 of the 80 trials, 9 of them into an idle tile, and no
result ever came out after the ``TILE_BUSY`` read that showed the tile idle
(the latest came 7 cycles before it). A check bound into the RTL for the plain
RTL runs (``tb/tile_busy_check.sv``, not in the sign-off bench) counted the
same 9 idle-tile cases. ``make eco-bench`` passes all ten runs, with 1.655
binary64 results a cycle and 42 cycles of latency, and sign-off's bench,
mutant (27 of 30, 18 of 20 in control logic) and coverage (99.75% of lines,
99.69% of branches) checks pass on the ECO's configuration. The five
surviving mutants are release 1.1's, none in the new logic, and the reasoning
of ``2026-12-20-mutants.rst`` covers them.

Each of these faults, put into a scratch copy of the patched RTL, made the
bench fail: the busy bit 16 cycles late (the drain's late result and an idle
read), 8 cycles late (an idle read), the busy bit masked by the tile's enable
(the drain), the synchronizers reset to 0 (the first read after a
register-domain reset, design review finding E2) and a third synchronizer
stage (``cfg_reset``).

Not checked
-----------

The new cells' crosstalk is not measured, as for the rest of the top. The
scan enable's path into the new synchronizers is timed only by the flow,
because sign-off holds ``scan_en`` by case analysis.
