Tile back end and its first sign-off
====================================

The tile now goes from placement to a filled GDS in three more stages, each
with its own checkpoint: ``cts``, ``route`` and ``finish``. The scan chains
are stitched at the start of ``place``, right after global placement, so that
port buffering and repair see the real scan nets. The views for the top
(``make abstract-tile``) and the hand-off (``make handoff-tile``) are written
from ``finish``, with its extracted parasitics.

Stages
------

All runs at 4 threads from the netlist of 836e5b5 (17,151 cells after
synthesis). Setup and hold are from the stage's own timer, with both corners
loaded from the clock tree on, placement estimates up to ``cts`` and
extracted wires from ``route`` on. The placement stage still has an ideal
clock.

=========  ======  =========  ===========  ======  ======  ======  ======  ======
Stage      Cells   Cell area  Utilization  Setup   Setup   Hold    Hold    Time
                   (um2)                   SS      FF      SS      FF      (s)
=========  ======  =========  ===========  ======  ======  ======  ======  ======
place      18,571  2,961.2    49.5%        +84.7                           15
cts        19,532  3,083.8    51.5%        +75.7   +426.1  +18.6   +9.5    24
route      19,785  3,106.1    51.9%        +85.1   +430.7  +28.7   +9.3    25
sign-off   19,785  3,106.1    51.9%        +94.2   +437.6  +28.0   +8.9
=========  ======  =========  ===========  ======  ======  ======  ======  ======

Slacks are in ps. Utilization counts cells and taps over the core, without
fill. Sign-off read hold at TT as +17.4 ps and found no total negative slack
in either mode.

Scan chains. The 3,969 scan flops are split by x into four strips of equal
count, and each chain climbs the west half of its strip and comes back down
the east half, so that it starts and ends near the control pins in the middle
of the south edge. The chains hold 992, 992, 992 and 993 flops, and every
link inverts (SDFH has only QN). ``scripts/scan_chains.tcl`` traces them from
the DEF into ``build/dsu_tile/STAGE/scan_chains.txt`` for the shift
simulation. Repair may hang a flop's successor on an inverter pair rather
than on the QN net itself. In the placed tile, ``u_ctrl.ret_valid`` reaches
``issue_valid_q`` through the functional inverter on its QN and a second
inverter, so a chain check has to follow inverters as well as buffers.

Clock tree. 261 LVT buffers (BUFx12f and BUFx16f) in seven levels, with the
tree's wires estimated on M5. At SS the registers see 196 to 214 ps of
insertion delay and the tree reports 17.2 ps of skew. Sign-off reads 16.6 ps
of skew, a mean arrival of 190 ps (SS), 141 ps (TT) and 114 ps (FF), 30 ps of
clock slew and 5.7 ps of skew at the port registers. The engines' clock gates
are reached about 126 ps before the last register, which the gating checks
absorb with room to spare.

Repair. The tree stage adds 703 hold buffers and reaches +9.5 ps of hold at
FF against a margin of 10 ps, which covers the 4 to 6 ps by which flat timing
of the top reads hold inside a tile worse than the tile alone.

Routing. Global route uses 30.8% of the M2 to M5 resources with no overflow
(M4 is the busiest at 44.1%), the detailed route is clean after six
iterations, and the wires come to 120,635 um. ASAP7's LEF has no antenna
rules, so the antenna count of 0 says nothing. Fill is the plain FILLER cells
of each flavour, and KLayout merges the GDS with the kit's cell layouts.

Sign-off
--------

``signoff run signoff/dsu_tile.toml -j 4`` took 45 min 53 s. Every check that
judged the layout passed, and all but one of the failures were rows of
``signoff/pending`` that no longer had a failure under them:

::

  FAIL  gatesim      0 of 16 items passed, 2411 s
        fail synth/test=directed: fails from ones: %Error: dsu_req_queue.sv:165:
          Assertion failed in dsu_tb.dut.g_queue[0].u_queue.slots_bounded
  PASS  drc          (12831 markers in 9 rules that stock blocks break too)
  PASS  slack        setup_slack_ns=0.094193 hold_slack_ns=0.008874
  PASS  ir           ir_drop_pct=0.201 (limit 1.0)
  SIGNOFF FAIL dsu_tile (not signed off)

The gate-level runs from an all-ones start failed on an assertion in the
top's request queue, whose RTL is simulated around the tile. It fired before
the first reset had acted, from a register state that the design never
reaches. 836e5b5 arms the RTL's assertions at the first reset, and the pending
rows that no longer fail were removed.

The second whole run, on the same layout with ``--record``, took 44 min 10 s
and passed. It wrote the tile's row of ``runs/signoff.csv``.

::

  PASS  gatesim      18 of 18 items passed, 2348 s
  PASS  drc          3 of 3 items passed, 2472 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dsu_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

===========================  =========  =========
Figure                       Run 1      Run 2
===========================  =========  =========
verdict                      FAIL       PASS
checks that failed           22         0
of them stale pending rows   21         0
setup slack SS (ps)          +94.2      +94.2
hold slack FF (ps)           +8.9       +8.9
clock skew (ps)              16.6       16.6
static IR drop               0.20%      0.20%
power (mW)                   5.12       5.12
===========================  =========  =========

Afterwards the GDS was written without a time stamp, so that a rebuild gives
the same file, and the hand-off netlist left out the fill cells. The DEF did
not change. A third whole run on that build passed in 47 min 14 s with the
same figures, and the record check held them to ``runs/signoff.csv``
(``SIGNOFF PASS dsu_tile: 27 passed``). A rebuild from the floorplan gave the
same GDS file, byte for byte.

Not checked here: the scan shift simulation through the chain file, flat
timing of the tile inside the top, and antenna rules, which the kit does not
have. The DRC deck ran on 36 of the die's 72 windows.

Outline and the 54% target
--------------------------

The routed tile sits at 51.9%, outside the 54% plus or minus one point that
the floorplan check asks from the tree on. The outline was sized for about
10% of growth after placement, and the tree, hold and routing repair added
only 4.9% (2,961 to 3,106 um2). A trial at 82.512 x 73.44 um (two columns of
0.432 um and one row pair of 2.16 um less) gave:

========================  ==================  ==================
Figure                    83.376 x 75.6 um    82.512 x 73.44 um
========================  ==================  ==================
utilization after tree    51.5%               54.0%
utilization after route   51.9%               54.2%
setup SS (ps)             +85.1               +74.3
hold FF (ps)              +9.3                +9.8
global route overflow     0                   1 at an adjustment of 0.25, 0 at 0.15
router DRC markers        0                   0
========================  ==================  ==================

The smaller outline routes clean only with the global-route adjustment
lowered from 0.25 to 0.15 (one M4 edge near (42, 48) um overflowed at 0.25).
It also moves the top's die and column, so it was not taken here. That
trial's tile was not run through sign-off.
