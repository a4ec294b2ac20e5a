Flow checks for every landing
=============================

``make ci-flow`` takes the tile from synthesis through global placement (the
stage ``gpl``, with its own checkpoint) and stops with a non-zero exit and the
line ``ci-flow: FAILED`` when a check fails. The checks are in
``flow/common/checks.tcl``:

=====================================  ======================================
Fault                                  Check
=====================================  ======================================
a constraint that matches nothing      the SDC's warnings as it is read, at
                                       every stage
an endpoint without a timing check     ``check_setup -verbose``, whose text
                                       is read back
an illegal or overlapping macro        placement status, die, grid and
                                       overlaps of every block instance
an unconnected supply pin              every supply pin of every instance
=====================================  ======================================

``check_setup`` only warns, and in the first round its result alone did not
show an unconstrained output. Its verbose text does, so the stage reads it
and fails on any warning, which also covers missing port delays, unclocked
registers and loops.

From a copy of the tree with an empty ``build/``, at 4 threads, the whole
target took 39 s, about 25 s of it in synthesis. The placed tile at that point:

::

  stage                      dsu_tile gpl
  worst setup slack (ps)     84.1
  utilization (%)            49.1
  cells                      18363
  ci-flow: passed in 39 s

We then broke the copy on purpose, once for each check:

======================================================  =========================
Change                                                  Outcome
======================================================  =========================
``ret_valid`` taken out of the outputs with a delay     fails in ``gpl``
``set_false_path -from [get_ports no_such_port]``       fails in ``floorplan``
a buffer added without supply connections (scratch)     2 supply pins unconnected
an SRAM moved onto ``u_tile_1`` (scratch, top)          overlap reported
======================================================  =========================

For the first, the stage ends with::

  Error: gpl.tcl, 17 the constraints leave gaps:
  Warning: There is 1 output port missing set_output_delay.
    ret_valid
  Warning: There is 1 unconstrained endpoint.
    ret_valid
  ci-flow: FAILED (the stage's log is named above)

The last two were run on saved checkpoints, not through ``make``, since the
tile has no macro and the flow connects every supply. The top does not run
``check_setup`` yet: until the scan chains are stitched, the tile's views have
no arcs on ``scan_out``, and the top's four scan outputs are reported as
unconstrained.
