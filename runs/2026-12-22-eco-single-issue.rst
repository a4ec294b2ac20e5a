ECO: SINGLE_ISSUE on the 1 GHz grade's routed top
=================================================

Release 1.4 adds ``SINGLE_ISSUE`` (``ISSUE_SHARE`` bit 16) to the grade's
routed top of release 1.3 with its spare cells alone. ``eco/single_issue/``
holds the RTL and bench patches, applied over release 1.2's, and the table
of spare flops. ``make grade-handoff-single-issue`` synthesizes the patched
RTL, checks the rebuilt grade against release 1.3's sums, and runs the ECO's
stages ``single_issue_logic`` (connections), ``single_issue_route`` and the
top's finish. Every figure below comes from the development build of this
job, on commit ``d43f8b0`` or the working tree just before it.

The base is release 1.3's
-------------------------

A fresh build of the grade (``make grade-handoff-tile grade-handoff-top
THREADS=8``, 3 min) gave the files that the release review names, byte for
byte: the top's finish DEF ``daf341ea...``, its GDS ``7255c2f0...`` and the
tile's GDS ``edcf771a...``. ``make grade-release-sums`` wrote
``signoff/release_1.3_1ghz.sha256`` (31 files) from that build, and ``make
grade-check-release-sums`` now runs before the ECO's logic step. On a copy of
the listed files with one line added to the top's DEF and one file added to
the top's hand-off folder it failed as it should::

  not in signoff/release_1.3_1ghz.sha256: handoff/vaquita_dsu/extra.txt
  vaquita_dsu/finish/vaquita_dsu.def: FAILED
  1 GHz grade FAIL, the build differs from signoff/release_1.3_1ghz.sha256

The logic
---------

Synthesis of the patched RTL adds exactly three registers to the grade's
(``u_regs.single_issue``, ``u_settings_cdc.hold_single_issue`` and
``u_settings_cdc.single_issue``). We mapped their next-state logic and the
scheduler's change by hand onto nets of the routed top, which the logic step
finds by query (register pins, the clock gates' enables, the issue gates'
pins) and checks by their drivers. The equivalence check then decides.

===================================  ===============================  =====================
Function                             Gates                            Group
===================================  ===============================  =====================
register: write at 0x08, sync reset  AO22 into SDFHx1, INVx2          ``spare_regs_0``
port buffer of ``cfg_wdata[16]``     BUFx4                            ``spare_regs_0``
read-back                            AO22 as an OR beside the ID bit  ``spare_regs_3``
hold register                        AO22 into SDFHx1, INVx2          ``spare_regs_1``
core copy                            AO22, NOR2, SDFHx1, INVx2        ``spare_scheduler_0``
second pick held off, west           NAND2, NOR2, INVx2               ``spare_scheduler_2``
second pick held off, east           NAND2, 2 NOR2, 2 INVx2           ``spare_scheduler_5``
===================================  ===============================  =====================

That is 20 spares: 3 flops and 17 gates (4 AO22, 6 INVx2, 4 NOR2, 2 NAND2,
1 BUFx4), with 36 nets changed or new. ``rdata_q[16]``'s D pin moves from
the ID read's net to the read-back gate. No cell is added, removed, moved or
resized. ``doc/spares.rst`` lists the spares used and left by group.

Attempts
--------

Timing figures in this section are the flow's own, on its extraction, at the
slow corner for setup and the fast one for hold. The grade's base top reads
+56.0 ps and +9.1 ps there (sign-off: +61.5 ps and +8.2 ps).

================  ===========================================  ===================  ============
Attempt           Change                                       Worst setup SS       Hold FF
================  ===========================================  ===================  ============
logic 1           issue nets gated, first pick's half taken    not timed            not timed
                  from ``_0358_``
logic 2           halves swapped                               not timed            not timed
logic 3           core reset from the reset flop's QN          +25.2 ps             +9.1 ps
timing 2          two inverters, loads split by slack          +27.2 ps             +9.1 ps
timing 3          hold-off at the AO32s' early inputs          +47.6 ps             +9.1 ps
final             port buffer on ``cfg_wdata[16]``             +47.6 ps             +9.1 ps
================  ===========================================  ===================  ============

Logic 1 and 2 failed equivalence. Logic 1 read the net names of the
scheduler's half choice the wrong way round: a trace of ready flags showed
that ``_0338_`` is the east half's ready and ``_0358_`` the complement of
``first_west`` (``req2_ready`` differed in frame 44). Logic 2 took the core
reset from net ``_1017_``, which holds ``!rst_n`` in the synthesized netlist
but ``rst_n`` in the layout, where repair dropped an inverter pair
(``req3_ready`` differed in frame 50). Logic 3 takes the reset flop's ``QN``
and was proved equal to the patched RTL.

Logic 3 gated each half's issue net (14 and 15 loads) with a NAND2 and the
group's INVx2. The worst path then ran from ``g_queue[3].u_queue.entry_valid[0]``
through the east issue gate ``u_scheduler._1550_`` and the spare inverter
(51.5 ps at 12.7 fF, 100 ps slew) into ``u_credits.credit[23]``, 71 ps worse
than in the base. Splitting the loads over the group's two inverters (timing
2) won 2 ps, because the NAND2 stage and the wire stay on the path. Timing 3
moves the hold-off off that path. Synthesis built each issue enable as an
AO32 whose pick terms arrive at 932 to 948 ps, while the ready flags arrive at
821 to 884 ps and ``lone_west`` at 596 ps. With the second pick going west
only while ``east_ready & !lone_west`` and east only while ``west_ready &
lone_west``, the ECO drives the west gate's third AND input with
``!(east_ready & !lone_west & single_issue)`` and the east gate's
``east_ready`` input with ``east_ready & !(west_ready & lone_west &
single_issue)``. Those arrive before the pick terms, so the issue paths cost
only the extra load on the ready flags:

==================================================  ==========  ==========
Path through the ECO (flow, extracted)              SS setup    FF hold
==================================================  ==========  ==========
``u_credits.credit[23]`` (east issue)               +50.9 ps
``u_scheduler.turns_left[7]``                       +64.5 ps
core copy ``spare_scheduler_0_flop``                            +35.1 ps
register bit ``spare_regs_0_flop``                  +1422.8 ps
hold bit ``spare_regs_1_flop``                                  +51.8 ps
read-back ``u_regs.rdata_q[16]``                    +1450.1 ps  +51.9 ps
==================================================  ==========  ==========

The first whole sign-off run of timing 3 failed one item,
``port_buffers: 1 ports meet logic with no buffer or pad between:
cfg_wdata[16]``, so the final attempt puts the register block's spare BUFx4
between the port's wire and the register's AO22.

Routing
-------

``flow/eco/spare_route.tcl`` fixes every cell, takes the wires off the
changed nets and routes them with an incremental global route and a detailed
route: 39 nets rerouted by the flow (including the six tie nets), no router
marker, 1 s of detailed routing. ``set_net_routing -layers M6-M7`` keeps
``cfg_wdata[16]`` on the upper layers from its M6 pin at (0, 84) to the
register block at (267, 75), 278 um of wire along the channel between the
tile rows. Its load and slew at the BUFx4's input, from the route stage's
``reports/write_bit.rpt``:

=======================  ===========  ===========
``cfg_wdata[16]``        SS           FF
=======================  ===========  ===========
capacitance              32.9 fF      33.0 fF
far-end slew             144.2 ps     57.2 ps
slew limit               320 ps       320 ps
=======================  ===========  ===========

Comparing the base's and the ECO's DEF, the ECO changed wires and vias on M1
to M7 (V1 to V6), and left V7, M8, V8, M9, V9 and the pad layer as they are.
The router also moved one neighbour, ``_1876_``, on M1 to M3, and sign-off
counts 45 nets rerouted. ``doc/images/vaquita_dsu_1ghz_eco_nets.png`` shows
the ECO's nets and spares highlighted over the whole top.

Equivalence
-----------

``make grade-single-issue-equiv`` proves the ECO'd layout netlist equal to
the patched RTL (``Verdict: EQUIVALENT``, 9 s). The check's copy of the
netlist renames the three spare flops by ``eco/single_issue/spare_registers.txt``.
The table's check stopped, as it should, on a table without the hold flop's
row (``new register u_settings_cdc/hold_single_issue has no spare flop``) and
on one naming ``u_regs/nothing`` (``is not a register of the patched RTL``).

Sign-off
--------

``signoff run signoff/vaquita_dsu_1ghz_eco.toml -j 12 --record`` on the final
attempt, which wrote its row in ``runs/signoff.csv``::

  PASS  frozen       11 of 11 items passed, 246 s
  PASS  electrical   13 of 13 items passed, 340 s
  PASS  slack        36 of 36 items passed, 346 s
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed, 1362 s
  PASS  mutants      2 of 2 items passed, 1374 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS vaquita_dsu_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================================  ===============  ===============
Figure (sign-off)                           Grade, 1.3       ECO'd, 1.4
==========================================  ===============  ===============
setup slack SS / hold slack FF              +61.5 / +8.2 ps  +60.1 / +7.6 ps
cells added, removed, moved, resized        (base)           0, 0, 0, 0
nets rerouted                               (base)           45
binary64 results a cycle, bit at 0          1.655            1.655
binary64 results a cycle, bit at 1          (no field)       1.000
workload power at TT                        131.02 mW        131.03 mW
IR drop at the top (VSS)                    1.89%            1.89%
==========================================  ===============  ===============

The own checks of the ECO'd top (``make grade-single-issue-own-checks``)
passed: SLVT share, scan shift through every chain (the three used spare
flops are off the chains by plan), reset X, total IR, flat timing at SS and
FF in both modes, the floorplan and the equivalence above.

Power capping
-------------

The power check on the same workload with the bit at 1
(``-D "workload=test=workload,seed=8 +single_issue"``, its own ``--out``):

=======================================  ==============  ==============
TT, 3000 binary64 elements               Bit at 0        Bit at 1
=======================================  ==============  ==============
results a cycle                          1.655           1.000
block power                              131.03 mW       127.00 mW
top's own cells                          19.58 mW        15.62 mW
tiles and SRAMs (fixed figures)          111.45 mW       111.38 mW
workload time                            1916.5 ns       3135.5 ns
=======================================  ==============  ==============

The top's own cells draw 20% less. The tiles enter the top's analysis at
6.1 mW each from the grade tile's own sign-off, and the SRAMs at their 4 mW
allowance, whatever the rate, so this run does not measure the tiles' share,
which is where most of the cap's saving lies. That figure stays open.

Left open and weaknesses
------------------------

- The tiles' power at the capped rate is not measured (above).
- A write to the bit during a core-domain reset may still be in the
  crossing when the request ports reopen, which then open in the old mode for
  about 15 cycles until the copy loads. The bench accepts this as the order
  rule for a write (in use once ``STATUS`` bit 1 falls). Shares and tile
  enables behave the same since release 1.0.
- A mutant that clears the core copy on ``load_reset_values`` alone,
  without ``!rst_n``, changes nothing at the ports, because the ports stay
  closed until the copy is loaded. It survives a hand-made draw of 13
  mutants of the new logic, in which 12 were caught. The sign-off draw held
  none of the new logic.
- The rate bound is checked on one measurement window (1.000 with seed 8
  and seed 11), and window noise could read above 1.0 with another seed.
- The nets of the base were found by name in the base's netlist and checked
  by their drivers. A rebuilt base with other names stops the logic step,
  and the sums check stops it first.
