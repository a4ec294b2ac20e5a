Integration notes
=================

Vaquita-DSU is placed in each cluster between its two core pairs, with cores 0
and 1 abutting its north edge and cores 2 and 3 its south edge. This page is
for the cluster's integrators. Ports and registers are in ``interface.rst``.

Outline and pins
----------------

The block is 639.36 x 159.84 um. Its height is the gap between the core pairs.

============================  ===========  ===============================================
Pins                          Edge         Place
============================  ===========  ===============================================
``req0_*``, ``res0_*``        north        within 120 um centred at x = 159.84 um (W/4)
``req1_*``, ``res1_*``        north        within 120 um centred at x = 479.52 um (3W/4)
``req2_*``, ``res2_*``        south        within 120 um centred at x = 159.84 um
``req3_*``, ``res3_*``        south        within 120 um centred at x = 479.52 um
``cfg_*``, clocks, resets,    west         in the row channel, at mid-height
``scan_*``
============================  ===========  ===============================================

Core ports are on M7. The block routes signals on M1 to M7, so the cluster may
route over it on M8 and M9 only where the block's power straps leave room.

Clocks and timing budgets
-------------------------

``clk`` is the cores' clock at 900 MHz and ``cfg_clk`` the register clock at
250 MHz. The two are asynchronous, and the block synchronizes everything that
crosses between them. Every core port is registered inside the block, and its
budget counts from the mean clock arrival at the block's port registers:

=======================================  =========================================
Ports                                    Budget
=======================================  =========================================
``req<n>_valid``, ``req<n>_data``,       500 ps input delay
``res<n>_ready``
``req<n>_ready``, ``res<n>_valid``,      500 ps output delay
``res<n>_data``
``cfg_*`` inputs and outputs             1.8 ns against ``cfg_clk``
resets, ``scan_en``, ``scan_in``,        40% of the clock period
``scan_out``
=======================================  =========================================

The cluster's clock tree should deliver ``clk`` to the cores' port registers
at the block's mean arrival, which the block's timing report gives.

Resets
------

``rst_n`` and ``cfg_rst_n`` may be driven asynchronously. Each is synchronized
in its own domain, in assertion and in release, and must be held low for at
least three cycles of its clock. Either may be pulsed alone while the other
domain runs, with the outcomes given in ``interface.rst``.

Scan
----

The block has five scan chains. Chains 0 to 3 run on ``clk`` and chain 4 on
``cfg_clk``. ``scan_en`` must be 0 in functional mode, and both clocks run at
10 ns in shift. Scan flops in ASAP7 have an inverting output, so a chain may
invert the data that it shifts. The chain lengths and inversions are written
by the flow with each layout.

Power
-----

The block is fed on VDD and VSS from bump sites on a 50 um array for each
rail, with the VSS array offset by 25 um from the VDD array in both
directions. The block's M9 straps run under the bump columns (VDD at
x = 25 + 50k um, VSS at x = 50 + 50k um). The static drop limit of 3% of the
0.63 V supply is shared as 1.0% in the tiles and 2.0% in the top, with 4 mW
for each reorder SRAM.

Hand-off views
--------------

``make`` builds the hand-off views of both levels: GDS, LEF, the tile's
Liberty at the slow and fast corners, netlists, SPEF and SDC. The top's timing
uses the tile's Liberty views, which are written from the routed tile, each
corner in a session of its own.
