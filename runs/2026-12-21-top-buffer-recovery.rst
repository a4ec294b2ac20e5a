Buffers and area of the routed top
==================================

Release 1.0's routed top held 24,525 buffers and 3,239 inverters beside
13,989 sequential cells and about 12,500 logic gates, and the buffers and
inverters took 2,888 of its 9,506 um2 of cells (30.4%). We found what put
them there, changed the top's flow, and left the RTL, the tile, the die, the
column, the channels, the pin windows and the power grid as they were. The
routed top now has 15,343 buffers and inverters and
7,892 um2 of cells.

The counts below come from ``make count-top-buffers``
(``scripts/count_repair_buffers.tcl``), which reads the DEF of each stage
against the synthesized netlist. Trial runs took the top's place, clock tree
and routing stages from release 1.0's floorplan and grid with the flow as
changed so far, at 4 or 8 threads, each in a scratch folder. A trial takes
about five minutes to routing, so each cause was judged on a routed trial.

What drove the count
--------------------

*The router's crosstalk cures.* The router's repair sharpens the edges of
every net that runs into or over a hardened block, against crosstalk from
its neighbours. No limit asks for it and sign-off times no crosstalk. At the
top nearly every bus crosses a tile, so the repair buffered them all: during
timing-driven global placement it grew the cell area by 29.7%, and after
global routing, on the global router's wires, it added 7,767 buffers to
7,362 nets (7,382 of them stand as slew and load buffers in the count). The
cures are now off for the top's stages (``tools/README.rst``, section Files).
This alone took the placed top from 19,949 to 13,067 buffers and inverters
and from 8,731 to 7,451 um2 (trial 1), and the routing stage now adds about 20
slew buffers. The router's log lines behind these figures are in
``tools/logs/top-buffers-1.1.txt``.

*A clock inverter on a scan link.* With the cures off, repair put a
``CKINVDCx20`` on the link from ``u_tile_8`` to ``u_tile_9`` of chain 2, and
the clock tree stage stopped because the chain trace follows only BUF and INV
cells (trial 1). The top's repair now keeps to the data inverters.

*Port buffers at the pins.* Before, the port nets were buffered by the
cures, so ``buffer_ports`` added only 14 input buffers. Now it adds one to
every input, and all of a core window's 160 or so buffers stood in the top
end of the one channel nearest the window, between tiles 1 and 2 (or 4 and
5). Global routing overflowed there by 52 tracks on M3 and M5 (trial 2). The
buffers of each core port now stand in the channel nearest their pin, one row
apart from the die edge inwards, so that each pin's wire drops on M7 over the
tile and turns into the channel on M6 at its own row. Global routing then
ended with no overflow (trial 3). The net from each port to its buffer is now
kept as it is: in trial 3 setup repair had taken the buffer off
``req1_valid``, and the sign-off's electrical check failed on it.

*Scan links across clock leaves.* The chains were stitched before the clock
tree, in a snake over 1.08 um row bands. A band crosses several leaves of the
tree, and 1,740 of release 1.0's 2,048 hold buffers sat on scan links between
flops of different leaves. The chains are now stitched after the clock tree,
with the flops of each leaf in a row and the leaves in a snake over their
centres, so only the links between leaves can see skew. Scan-link hold
buffers fell from 1,709 in trial 3 to 145 in trial 4.

*The SRAMs' clock.* Each SRAM's clock buffer was driven from the input of
the leaf beside it. In trial 4 that clocked an SRAM up to 55 ps later than the
registers that write it at the fast corner (311 ps against 256 ps), and with
the SRAM's 50 ps hold time its inputs took 747 hold buffers. The buffer is
now driven three levels above that leaf, which clocks the SRAM no later than
those registers. The SRAM paths have hundreds of picoseconds of setup slack
(441 ps on ``ren_in``, 664 ps from ``rdata_out``), so the earlier clock costs
nothing there. SRAM hold buffers fell to none (trial 5).

*Buses estimated on M4 and M5.* Placement estimates signal wires on M4 and
M5, while the crossing buses route on M6 and M7, whose resistance times
capacitance is about 1.8 times lower. Giving the crossing buses M6 and M7 for
both estimate and route (trial 6) cut the issue buses' buffers at placement
from 1,783 to 1,219, but the faster return and port paths then took 954 more
hold buffers, and the routed top came out larger than trial 5 (15,245 against
13,716 buffers and inverters). The issue buses alone on M6 and M7 (trial 7)
saved 44 cells after the clock tree and overflowed global routing by one
track in the column. We kept the M4 and M5 estimate, and did not try planned
repeater positions for these buses. On the routed top the return buses and
core ports now carry 2.6 and 2.8 buffers a net, and the issue buses 5.5 with
their fanout to six tiles, against 3.7, 5.2 and 12.0 in release 1.0.

*The column's short nets.* With the cures off the column's own nets carry
3,393 buffers on the routed top (1.9 a net) against 9,911 (2.1 a net) in
release 1.0, almost all from setup repair's fanout splits. We did not change
synthesis, so the netlist and its equivalence proof are release 1.0's.

Trials
------

Buffers and inverters (B+I) and cell area are of the stage's DEF, slack is the
flow's own at that stage (setup SS, hold the worst of SS and FF).

=====  ===========================================  ======  ======  =====  ======  =====  ==============================
Trial  Change                                       Stage   B+I     um2    Setup   Hold   Note
=====  ===========================================  ======  ======  =====  ======  =====  ==============================
1.0    release 1.0 (clean build of 170879d)         place   19,949  8,731  +26.9
1.0                                                 route   27,764  9,506  +42.8   +10.3
1      crosstalk cures off                          place   13,067  7,451  +69.1
1                                                   cts                                   stopped: a clock inverter hid a scan link
2      and data inverters only                      place   13,629  7,508  +58.7
2                                                   route                                 global route overflow 52
3      and port buffers down the channels           place   13,651  7,520  +59.3
3                                                   route   16,502  7,985  +74.9   +8.8
4      and chains stitched by clock leaf            route   14,522  7,824  +95.5   +10.8
5      and SRAM clock three levels up               route   13,716  7,789  +49.1   +10.9
6      and crossing buses on M6 and M7              route   15,245  7,880  +72.6   +9.6   dropped
7      and issue buses alone on M6 and M7           cts     13,263  7,698  +70.9   +10.2
7                                                   route                                 global route overflow 1, dropped
1.1    trial 5 and port nets kept                   place   13,692  7,521  +50.5
1.1                                                 route   15,343  7,892  +117.0  +12.0
=====  ===========================================  ======  ======  =====  ======  =====  ==============================

Release 1.1 has about 1,600 more buffers and inverters than trial 5. Its
setup repair after the clock tree met timing by sizing alone and took out no
buffers, while trial 5's, starting from a 31 ps miss, took out 1,375.

Before and after
----------------

Release 1.0 is its clean run ("clean sign-off 2", ``170879d``) and release
1.1 is its clean run ("clean sign-off 3", ``59e6163``); the counts come from
``make count-top-buffers`` on each build. Cells are standard cells without
taps and fillers.

=========  ===============================  ===============================
Stage      Release 1.0                      Release 1.1
           cells, um2, B+I, B+I um2         cells, um2, B+I, B+I um2
=========  ===============================  ===============================
place      46,697, 8,731, 19,949, 2,114     40,525, 7,521, 13,692, 909
cts        46,091, 8,831, 19,340, 2,220     41,606, 7,824, 14,774, 1,209
route      54,523, 9,506, 27,764, 2,888     42,175, 7,892, 15,343, 1,270
=========  ===============================  ===============================

Added cells standing on the routed top, by kind:

=====================  ===========  ===========
Kind                   Release 1.0  Release 1.1
=====================  ===========  ===========
port buffers           299          855
slew and load buffers  9,347        1,198
wire length buffers    789          0
rebuffered             11,190       8,569
hold buffers           2,048        655
clock tree buffers     851          957
tie cells              259          259
rebuilt logic          280          573
=====================  ===========  ===========

Repair buffers on the routed top by net group, and hold buffers by what they
feed:

========================  ===========  ===========
Group                     Release 1.0  Release 1.1
========================  ===========  ===========
issue buses               3,599        2,154
return buses              2,868        1,939
core ports                4,753        2,592
column logic              9,911        3,393
register port, clocks     477          195
scan                      2,022        991
reset                     43           13
hold, SRAM inputs         251          0
hold, scan links          1,740        189
hold, column registers    57           466
hold, tile inputs         0            0
========================  ===========  ===========

The hold buffers at the column's registers rose from 57 to 466, most of them
on the return registers' inputs from the tiles and on the request queues'
inputs from the ports, whose paths now carry fewer repeaters.

Sign-off and own checks (setup at SS, hold at FF, power at TT on the
sustained workload):

===================================  ================  ================
Figure                               Release 1.0       Release 1.1
===================================  ================  ================
top cell area (um2)                  9,506.4           7,891.8
top wire length (um)                 791,012           831,949
workload power, block (mW)           117.8             115.9
the top's own share (mW)             19.4              17.5
top setup, hold (ps)                 +56.5, +9.8       +113.5, +11.7
top setup at FF, hold at SS (ps)     +291.0, +32.9     +306.0, +35.9
flat timing setup, hold (ps)         +56.5, +9.2       +80.9, +9.2
top IR drop, VDD and VSS             1.18%, 1.77%      1.17%, 1.76%
IR drop, tile plus top               1.42%, 2.05%      1.42%, 2.04%
SLVT share of the top's cells        4.7%              2.2%
make signoff (minutes)               106               99
===================================  ================  ================

The top's own power is the block's less the tiles and SRAMs
(``macro_power_mw``: 98.4 mW in both). Of that, the combinational part fell
from 9.7 to 6.9 mW, while the clock part rose from 4.7 to 5.2 mW with 106 more
clock tree buffers. The flat setup figure is now the tile's own worst path;
the top's worst port path in flat timing is +125.6 ps. The wire length grew
by 5%: M6 and M7 carry 70,000 um more and M2 to M5 29,000 um less.

Where the wire went
-------------------

We traced the growth later, during release 1.2, on a rebuild of release 1.0
(commit ``170879d``) and the base top of release 1.2's build, whose routed
wire length is release 1.1's to the micron (831,949 um). The routed wire of
every net in the two finish DEFs was summed by layer and grouped by the
signal that it carries, through buffers and inverters back to the driver.
Three causes account for it, and the router's layer choice is not one of
them: the route adjustments, routing layers and wire estimates are the same
in both releases, and nets of a given length use M6 and M7 less in 1.1 than
in 1.0 (96% of the nets of 80 to 160 um in 1.0, 80% in 1.1).

The first cause is our own: the port buffers' planned rows in the top's
placement. The rows spread each channel's buffers over the whole 75.6 um of
its reach, so the last buffers stand 63 to 74 um from the edge, and the
result ports, which sort last, take the deepest rows. Their registers stay
near the die edge, so each output runs down the channel on M7 and back up.
The core ports' pin-to-buffer nets grew from 30,400 to 48,600 um, and the
result signals by 15,000 um in all. The second is the issue buses
(+22,100 um, +32,600 um on M6 and M7): without the crosstalk cures, repair
splits each bus's six-tile fanout near its driver, so branches cross the same
tiles side by side, where 1.0 chained one buffer at each tile's pins. Their
shortest trees are unchanged. The third is that 12,348 fewer nets, with no
buffers for wire length, are longer, and longer nets climb to M6 and M7 (about
12,000 um more there for column logic, SRAM pins, scan enable and reset, with
little change in their totals). The return buses fell by 11,500 um, because
their repeaters now stand in the row channel. The top's scan chains also end
far from their west ports (about 400 um for each chain's last link), and
tile 11's links to the column keep repeaters placed before the chains were
stitched.

=====================  ==========  ==========  ==========  ==========
Signals                1.0 (um)    1.1 (um)    M2 to M5    M6 and M7
=====================  ==========  ==========  ==========  ==========
core requests          130,450     139,364     -11,042     +19,955
core results           60,687      75,654      -890        +15,857
issue buses            121,720     143,866     -10,444     +32,591
return buses           143,197     131,721     +2,206      -13,681
column logic           229,924     235,803     -869        +6,747
others                 105,034     105,541     -8,112      +8,618
all                    791,012     831,949     -29,151     +70,087
=====================  ==========  ==========  ==========  ==========

The port buffer rows are a setting of the top's flow, but release 1.2 must
rebuild release 1.1's top unchanged, so the fix waits for a later job. Two
scratch rebuilds of 1.1 with a changed placement script, which went through
no sign-off check, show its size. With the output ports' buffers on the top
rows, one row apart, and the inputs below them, the top routed with
797,981 um (-34,000 um), setup +102.0 ps and hold +12.7 ps at the flow's own
check. With each port also buffered in the channel on the column's side of
its pin, it routed with 774,412 um (-57,500 um), but with one global-route
overflow in the column and hold at +5.0 ps, under the flow's 10 ps margin.
Planned repeaters for the issue buses and scan chains that end near their
ports were not tried. The issue buses' wire swung by 5,700 um between the two
rebuilds, which did not touch them, so such a change must be judged over
several runs.

Not checked
-----------

No tool here measures crosstalk, so the nets that cross the tiles, which the
cures no longer sharpen, are not checked for coupled noise or for the delay
it adds. Sign-off times them on extracted wires with 5% OCV. The trials'
figures are the flow's own. Trial 3 also went through sign-off's electrical
and slack checks (slack passed, electrical found the missing port buffer);
the other trials went through no sign-off check.
