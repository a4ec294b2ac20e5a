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
appears to exclude. It stays listed as open until that is shown.
