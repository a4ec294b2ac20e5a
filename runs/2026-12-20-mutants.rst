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
vacuously. The whole run takes about 4 s.

::

  $ make reorder-proof BUILD=/var/cache/vaquita/reorder/build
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
