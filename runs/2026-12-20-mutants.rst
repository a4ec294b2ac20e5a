Mutants and coverage
====================

The mutant check of the top (``signoff run signoff/vaquita_dsu.toml --only
mutants``) first caught 26 of 30 mutants drawn over all modules and 18 of 20
in control logic, exactly at the bar for the first draw. Two survivors showed
real gaps in the testbench, and two sharper tests now catch them:

- The scheduler's round-robin pointer moved past the first pick only
  (``dsu_scheduler.sv``, the ``next_core`` update). With equal shares and all
  four cores sending special elements back to back, every core must now be
  taken exactly once in every two cycles, which the RTL meets on nine seeds
  and the mutant misses in 128 to 246 of 255 cycle pairs.
- A stuck bit in the rounder's all-ones test of the fraction at the largest
  exponent (``dsu_rounder.sv``). The latency run now rounds up at the largest
  exponent of every format, every fraction bit in turn, with each tile enabled
  alone, and the directed run has 85 such cases with literal results.

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
mutants caught, all         26 of 30        27 of 30
mutants caught, control     18 of 20        18 of 20
line coverage                               99.75%
branch coverage                             99.68%
bench run time, 9 runs      13 s            14.5 s
==========================  ==============  ==============

Five survivors remain. For each, the reasoning below from the RTL finds no
legal input under which it changes an output of the block in any cycle, so we
know of no test that could catch it. This is an argument, not a proof, and the
survivors stay listed:

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - mutant
     - place and change
     - why no port can see it
   * - 0
     - ``dsu_tile_ctrl.sv:305``, ``running[7]`` stuck at 0
     - Entry 7 then looks free while it is in an engine, but ``next_entry`` takes the lowest free entry, so entry 7 is chosen only while entries 0 to 6 are all held. The tile then holds eight elements and the top has no credit left for it. The credit comes back two edges after the return handshake that frees a lower entry, and ``issue_entry`` already points at that entry one edge after the handshake, so nothing is ever allocated on top of entry 7.
   * - 4
     - ``dsu_engine.sv:54``, ``result_valid`` stuck at 0 in ``last_step & result_valid`` (stall)
     - The stall is unreachable. The rounder takes one staging register a cycle by fixed priority and never refuses, and an engine needs at least 8 cycles (load and 7 binary16 iterations) from one finish to its next last step. In the 7 cycles between, a waiting result is passed over at most 4 times with four engines (engines 0 and 1 at most once each, engine 2 at most twice), so the staging register is always empty again before it could be overwritten.
   * - 6
     - ``dsu_opfile.sv:51``, ``~rst_n`` stuck at 0 in ``issue_write[entry] | ~rst_n`` (high gate enable)
     - The high part and origin of an entry have no reset, and every read of them (engine load or return) is of an entry that was written by ``issue_write`` after the reset. Loading them during reset only puts values there that are overwritten before any use.
   * - 99
     - ``dsu_engine.sv:95``, ``!rst_n`` stuck at 0 in the iteration gate's enable
     - The iteration registers have no reset and are loaded by ``load`` before every element, and the staging register takes them only at ``finish``, which needs a load first. The reset term only clocks values that are never read.
   * - 94
     - ``dsu_reorder.sv:118``, ``rst_n`` stuck at 1 in ``rst_n & head_valid`` (``head_read``)
     - The mutant adds a head read only in the first cycle of a core reset, while ``head_valid`` still holds its value from before. At the next edge the reset clears ``head``, ``head_valid``, ``read_pending`` and the valid bits, and the output queue does not move while ``rst_n`` is 0. That read only changes the SRAM read pins and ``side_word``, and both are loaded again by the next real head read one edge before ``read_pending`` uses them.

The one branch that no run reaches is in ``dsu_reorder.sv`` (a read while the
third output-queue word is full), which the queue-room check before a read
appears to exclude. The section below shows that it can't be reached.

The unreached branch of the reorder buffer
------------------------------------------

The branch is at ``dsu_reorder.sv:178``. In a cycle with a pop, it writes the
arriving read into word 2 of the output queue when word 2 is already valid
(``read_pending && word_valid[2]``). That is a read landing while the queue
holds three words, so it would need a fourth word. We have now shown that it
can't be reached, by a proof of the module alone and by an assertion in the
RTL runs of ``make bench``.

The reason is an occupancy bound. The queue keeps its word count as a
thermometer (``word_valid`` is 000, 001, 011 or 111) and counts the read in
flight (``read_pending``) as a fourth term. A read is issued only with
``queue_room``, that is when no third word is held and not two words plus a
read in flight (``dsu_reorder.sv:117``), so words held plus the read in
flight are at most 2 before a read and at most 3 after it. Without a read the
sum can only stay or fall. Reset clears both terms. Words held plus the read
in flight are therefore never more than 3, so ``word_valid[2]`` and
``read_pending`` are never 1 together, with or without a pop. The bound does
not depend on any input of the module.

Proof
~~~~~

``make reorder-proof`` runs ``tests/reorder_queue.sby``. It reads
``dsu_pkg.sv`` and ``dsu_reorder.sv`` with read_slang, with
``tests/reorder_queue_check.sv`` bound to ``dsu_reorder``, and proves its two
assertions:

- ``queue_count``: ``word_valid`` is one of 000, 001, 011 and 111.
- ``queue_room``: never ``word_valid[2] && read_pending``.

The SRAM wrapper and the clock gates are black boxes, cut to free outputs,
and the flags rows, tag rows and ``side_word`` on the gated clocks are cut
free as well. None of them feeds the occupancy. The only assumption is that
``rst_n`` is low in the first cycle. Every input is free in every cycle after
that, including further resets, ``res_ready`` and writes to slots that are
already full, which the RTL around the module never makes. The proof is by
k-induction at depth 8 in Yices: the base case holds for 8 cycles from reset
and the induction step passes, so the bound holds in every cycle, not just to
the depth. The bound is in fact inductive in one step. Z3 on the same model
agrees (base case to 8 steps, induction at 8). Two covers show that the
queue does fill within the same model, so the assertions do not hold
vacuously. The whole run takes about 4 s. ``SCRATCH`` stands for a scratch
folder outside the checkout, here and below::

  $ make reorder-proof BUILD=SCRATCH/build
  ... reorder_queue_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
  ... reorder_queue_prove] summary: engine_0 (smtbmc yices) returned pass for induction
  ... reorder_queue_prove] summary: successful proof by k-induction.
  ... reorder_queue_prove] DONE (PASS, rc=0)
  ... reorder_queue_cover] summary:   reached cover statement ... reorder_queue_proof.sv:27.5-27.77 step 5
  ... reorder_queue_cover] summary:   reached cover statement ... reorder_queue_proof.sv:26.5-26.54 step 6
  ... reorder_queue_cover] DONE (PASS, rc=0)

The cover at step 6 is a full queue (111). The one at step 5 is a pop with
two words held while a read arrives, the state next to the branch.

Assertion in the bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same two assertions run in simulation. ``make bench`` adds
``tests/reorder_queue_check.sv`` to the testbench sources, and the checker is
bound to every ``dsu_reorder`` (all four cores). It starts after the first
reset and fails the run with ``$error``. All nine runs passed with it, with
the same FIGURE lines as before. A scratch build that also counted cycles
showed that most runs drive the queue right up to the bound:

=====================  =================  ====================  ==========================
run                    cycles per core    cycles with 3 words   pops with 2 words + read
=====================  =================  ====================  ==========================
directed               4111               46                    342
random, seed 1         5944               3594                  493
random, seed 2         5438               2577                  598
backpressure, seed 3   3994               4872                  284
registers, seed 4      9651               92                    334
core_reset, seed 5     4232               1293                  95
cfg_reset, seed 6      1416               7                     59
latency, seed 7        14220              0                     0
workload, seed 8       1911               0                     0
=====================  =================  ====================  ==========================

The last two columns are summed over the four cores.

The checker is not in the sign-off bench. We first put the bind into
``tb/dsu_tb.sv``, and the sign-off design check failed it, because a bench
must not reach inside the design::

  FAIL  design       13 of 14 items passed, 46 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/dsu_tb.sv:1618 bind dsu_reorder

The bench files are therefore unchanged. Sign-off's RTL, netlist and mutant
runs do not carry the check, and the proof covers the module instead. The
RTL's own ``queue_bounded`` assertion, which covers the half without a pop,
still runs in every sign-off RTL run. ``signoff run signoff/vaquita_dsu.toml
--only design,bench`` then passed with the same figures (design 14 of 14,
bench 13 of 13, ``bench_b64_results_per_cycle=1.655``,
``bench_b64_latency_cycles=42``).

A failing input
~~~~~~~~~~~~~~~

In a copy of the RTL outside the repository we dropped the read in flight
from the room test (``assign queue_room = !word_valid[2];``), so that a
fourth read can be issued. The proof then failed in its base case. Its trace
is a reset followed by four reads back to back with ``res_ready`` low::

  $ make reorder-proof REORDER_RTL=<copy>/dsu_reorder.sv ...
  ... summary: engine_0 (smtbmc yices) returned FAIL for basecase
  ... summary:   failed assertion dsu_reorder.\u_queue_check.queue_room at reorder_queue_check.sv:18.7-19.94 step 7
  ... DONE (FAIL, rc=2)

``make bench`` on the same copy failed 7 of its 9 runs. In six of them our
check fired first, on the branch itself (``pop 1``)::

  [104000] %Error: reorder_queue_check.sv:19: Assertion failed in dsu_tb.dut.g_reorder[2].u_reorder.u_queue_check.queue_room: a read arrives while the output queue holds three words (pop 1)

In the core reset run the RTL's ``queue_bounded`` fired first. The latency
and workload runs passed, because they never hold a result port back.

==================================  ==================  ===================================
item                                before              after
==================================  ==================  ===================================
branch at ``dsu_reorder.sv:178``    open, argued only   proved unreachable (k-induction, 8)
make bench, 9 runs                  pass                pass, with the bound checked
sign-off design and bench           pass                pass, bench files unchanged
==================================  ==================  ===================================

Not done: the coverage check still counts the branch as unreached, since no
exclusion was added for it. The proof does not cover the top's netlists,
where the bound rests on equivalence with the RTL.

Surviving mutants of the tile
-----------------------------

The tile's mutant check (``signoff/dsu_tile.toml``, in the clean sign-off run
of ``106d512``) caught 27 of 30 and 16 of 20, and left seven survivors.
The mutated netlist of that run (``mutants/mutated.v``) shows which bit each
one changes, which the printed line leaves open for code in loops:
mutant 1 forces only ``allocate[0]``, and mutant 25 forces only the level-1
group propagate of bits 31:30 where it enters the level-2 generate of bits
31:28.

Each mutant was applied by hand to a copy of the RTL and compared with the
real RTL on a tile-level stimulus that prints every cycle with ``ret_valid``
at 1. The stimulus follows the top's rules: eight credits, each given back
three edges after the return handshake, no issue in the first nine cycles
after reset, resets of three to six cycles, and random ``ret_ready``. Runs
used 50,000 to 200,000 cycles and several seeds. Survivor 25 now has a test.
Survivor 1 changes port timing only. For the other five, the argument below
finds no port output that they can change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - mutant
     - place and change
     - why no port can see it, or the test
   * - 25
     - ``dsu_rounder.sv:32``, the group propagate of bits 31:30 stuck at 0
       where it enters the generate of bits 31:28 in ``carry_out``
     - Visible. The carry into bit 30 is lost when it comes from bits 29:28
       and not from below, so a small positive final residual reads as
       negative and the rounder takes QM. A binary64 quotient just above a
       representable value gives such a residual. For 1.0 / (1 + 1462 ulp)
       (``b = 0x3FF00000000005B6``) the exact quotient lies 9.5e-10 ulp above
       ``0x3FEFFFFFFFFFF494``. The real RTL returns ``...494`` in RTZ and RDN
       and ``...495`` in RUP, all with NX, and the mutant returns ``...493``
       and ``...494``. RNE and RMM hide it because QM plus its guard bits
       rounds back up. Test: five literal cases in
       ``tests/cases/directed.hex`` (``tile_mutant25_directed.diff``).
   * - 1
     - ``dsu_tile_ctrl.sv:101``, ``allocate[0] = issue_valid`` (compare
       stuck at 1 for entry 0 only)
     - Visible as latency only. Every issue also allocates entry 0. Two things
       follow. The age matrix makes entry 0 younger than every entry except the
       one being issued, and ``allocated[0]`` is left set after entry 0
       returns. That leaked flag is harmless. Entry 0 is then taken only as the
       fallback ``next_entry`` when entries 1 to 7 are all held, and the credit
       count means that it then holds no element. The wrong age changes which
       of two done entries is returned first. Entry assignment and dispatch
       use ``rank`` and do not change. On six seeds of 500 elements each,
       every element came back with the same value, flags, core and slot,
       and only the order of returns changed. The top writes each result
       into its slot, so values and per-core order at the ports do not
       change. Only the cycle in which a result is offered can move, in
       cycles where a tile has two done entries and the top holds
       ``ret_ready`` low. The interface leaves that free ("None of them is
       visible at the ports except as latency"), and no latency bound covers
       those cycles. Only a cycle-exact check of the tile's return order
       could catch this mutant, and doc/ does not specify that order.
   * - 104
     - ``dsu_prenorm.sv:101``, ``stage_valid`` never reset
       (``stage_valid <= in_valid`` in every cycle)
     - The mutant and the RTL differ only when ``issue_valid_q`` is 1 in a
       cycle where ``reset_n`` is 0. ``issue_valid_q`` is reset at the first
       edge of the tile's reset and so reaches this only through an issue in
       the first cycle in which the tile's ``rst_n`` port is 0. The
       scheduler's ``issue_valid`` register is reset by ``core_rst_n`` one
       edge before ``tile_rst_n`` falls, so that issue never happens. If it
       did, the extra ``stage_valid`` would fall in the second cycle of the
       tile's reset. ``rst_n`` must be low for at least three cycles
       (doc/interface.rst, Resets), so at the next edge every control
       register is reset again. Its only other effect is an operand-file
       write, which is overwritten before any read. Random mid-traffic resets
       gave identical outputs, also with one-cycle tile resets.
   * - 109
     - ``dsu_engine.sv:102``, engine 1's staging gate always enabled
     - The staging register of engine 1 is loaded in every cycle. This
       matters only in the one cycle in which engine 1's result waits for
       engine 0's (both finish at one edge). The rounder then takes one more
       recurrence step with ``step`` at 0, so no digit is placed. For a digit
       q' > 0, Q' = QM' = Q. For q' < 0, Q' = QM' = QM. For q' = 0, the
       residual is 4w, with the sign and zero of w. Selection picks q' > 0
       only for w > 0 and q' < 0 only for w < 0, so the rounder takes the
       same significand as from the real staging value. The residual becomes
       zero only if it already was, because an exact quotient or root has at
       most p significant bits and Q holds more. Measured: engine 1 waited
       252 to 309 times in each 100,000-cycle run, and the outputs were
       identical.
   * - 92
     - ``dsu_engine.sv:54``, engine 2's ``!result_ready`` stuck at 1 in the
       stall
     - The mutated stall is ``last_step & result_valid``. The argument for
       mutant 4 of the top's draw applies. Engine 2's result waits at most
       two cycles (one for each higher engine), and its next last step comes
       at least 8 cycles after its finish, so ``result_valid`` is always 0 at
       ``last_step``. In four 100,000-cycle runs, engine 2 never reached a
       last step with a result held.
   * - 15, 91
     - ``dsu_engine.sv:95``, ``!rst_n`` stuck at 0 in the iteration gate's
       enable, of engines 0 and 2
     - This is the same place as mutant 99 of the top's draw, and its
       argument does not depend on the engine. The iteration registers have no
       reset, and all five are written by ``load`` before every element.
       ``finish`` needs ``busy``, which only a load after reset sets. During
       reset the real gate only clocks values that are never read, because
       ``waiting_count`` is 0 and no load can happen. Identical outputs in
       every run.

Prototype runs
~~~~~~~~~~~~~~

Everything ran in two copies of the repository in a scratch folder,
``SCRATCH/repo`` and ``SCRATCH/repo_m25``, each with ``BUILD`` inside it.
The copy ``repo_m25`` has the mutated ``dsu_rounder.sv``. Both have the new
directed cases.

::

  $ make bench BUILD=SCRATCH/repo/build                (real RTL)
  test=directed                    pass    1.32 s
  test=random,seed=1               pass    1.65 s
  ... all nine runs pass, FIGURE b64_latency_cycles 42, b64_results_per_cycle 1.655

  $ make bench BUILD=SCRATCH/repo_m25/build            (mutant 25)
  test=directed                    FAIL    0.20 s
  test=random,seed=1               pass    1.46 s
  ... the other eight runs pass, as in the sign-off run
  ERROR at 634.826 ns: core 2: result tag 0eb flags 01 value 3feffffffffff493,
    expected tag 0eb flags 01 value 3feffffffffff494 for op 0 fmt 1 rm 1
    a 3ff0000000000000 b 3ff00000000005b6 tag 0eb

Tile-level comparison (``SCRATCH/diff/run.sh``, first differing line or "same"):

==========  ===============================================  =============================
mutant      runs                                             result
==========  ===============================================  =============================
1           3 x 50,000 cycles, 6 x 500 elements              order of returns differs,
                                                             values per element identical
25          random and exact-quotient traffic, 9 runs        same
25          1.0 / (1 + k ulp) and its inverse, k 512..8192   differs (value one ulp low)
104         6 runs, resets of 3 to 6 cycles and of 1 cycle   same
109, 92     5 runs each                                      same
15, 91      5 runs each                                      same
==========  ===============================================  =============================

The five directed cases went into ``tests/cases/directed.hex``, and the next
sign-off run shows the tile's draw with them. The arguments for 104, 109, 92, 15 and 91 are reasoning backed by
random simulation, not a proof. For 1, no top-level trace was taken to show
the moved cycle at a result port. The claim that it moves rests on the tile
traces and the top's return path.
