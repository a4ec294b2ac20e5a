Top static IR drop
==================

The first whole sign-off of the top read a static drop of 7.93% (55.5 mV) on
VDD and 10.88% (76.2 mV) on VSS, against the top's 2.0% (14 mV at the 0.7 V
of the typical corner). Both worst points were at reorder SRAMs, ``g_reorder[1]``
for VDD and ``g_reorder[2]`` for VSS.

Cause
-----

We reran the power and IR checks on the current layout with the same grid,
to get the solver's node voltages and segment currents. The tile's sign-off
report was not at hand for that run, so the tiles drew no current in it
(57.1 mW in all, of which 16 mW are the four SRAMs):

::

  fail drop/VDD: 6.9887 % (at most 2), 48.9 mV at g_reorder[1].u_reorder.u_sram.u_macro (369.5, 143.184)
  fail drop/VSS: 8.608 % (at most 2), 60.3 mV at g_reorder[2].u_reorder.u_sram.u_macro (269.86, 17.064)

Even without the tiles the drop is mostly in the column, which holds the
top's own cells and the SRAMs (about 2.4 W/mm2 there). On VSS every row of the
column along the south edge reads 51 to 60 mV, against 6 to 25 mV over the
tiles. The causes, in order of size:

- Each bump was a single source point on the one M9 strap that ran under its
  column, 1.6 um wide (0.25 ohm/um). The largest current in the grid is in
  such an M9 segment next to a source point (7.9 mA on VDD, 7.6 mA on VSS),
  and each rail had only one M9 strap every 50 um to spread it.
- The south edge is 50 um from the nearest VSS bump row (y = 50 um), and the
  north edge 35 um from the nearest VDD row, so these strips are fed from one
  side only. The SRAMs of cores 2 and 3 stand in the south strip.
- On the way into an SRAM the current crosses several thin parts in series.
  Around ``g_reorder[1]`` (VDD) the largest drops in one segment are 8.1 mV on
  a 12 um piece of M8 carrying 2.6 mA to the nearest M7 strap, 6.1 mV on M7,
  up to 7 mV on M6, 6.5 mV in an M5 to M6 via of two cuts (1.1 mA) and 3.7 mV
  on the SRAM's M4 pins.

Fix
---

- The bump pads are modelled in ``signoff/vaquita_dsu.toml``. A bump stands on
  a round pad of 16 um, and the pad feeds every M9 strap of its net that it
  covers, at nine points (three straps, and the bump's y and 4 um above and
  below). The derivation is written beside the sources.
- M9 straps now lie on a 6.25 um grid, four of VDD and then four of VSS, so
  that each pad covers three straps of its own net and every rail has four M9
  straps in 50 um instead of one.
- M8 pairs are every 10.8 um instead of 21.6 um. M8 and M9 carry no signals at
  the top, so this costs no routing.
- The column gets a second M7 pair halfway between those of the core grid
  (VDD at x = 270.0 + 21.6k um, VSS at 280.8 + 21.6k um), so that the M6
  straps over the SRAMs are fed from both sides.
- The column's M5 straps are 0.216 um wide instead of 0.12 um. The M5 to M6
  vias then have four cuts instead of two.

We first tried M7 pairs every 10.8 um over the whole die. The core ports are
placed on the M7 tracks that the straps leave free, so their pins moved, the
placement changed and global routing ended with one track of overflow on M4
in the middle of the column (327.2, 83.8). The extra M7 straps are therefore
kept to the column, which lies outside the ports' windows. The M6 straps are
unchanged (``reports/m6_straps.rpt`` of ``pdn`` is the same file as before), so
the tile's own analysis still holds.

Results
-------

The layout was rerun from ``pdn`` to ``finish`` with the stage commands that
make uses, because the stamps of both levels were stale and ``make
finish-top`` would have redone the tile from synthesis. Each step below was a
rerun of its own, at 4 threads (about 4 minutes from ``pdn`` to ``finish``),
followed by the power and IR checks at ``-j 4`` (about 9 and 15 minutes).

=================================  =====  ===============  ===============  ==============
Grid and sources                   Power  VDD drop         VSS drop         Tiles' pins
                                   (mW)                                     VDD / VSS (mV)
=================================  =====  ===============  ===============  ==============
first sign-off, one point a bump   n/a    7.93%, 55.5 mV   10.88%, 76.2 mV  24.6 / 44.8
same, tiles not counted            57.1   6.99%, 48.9 mV   8.61%, 60.3 mV   n/a
M8 and M9, pads of 9 points        119.5  4.05%, 28.4 mV   3.69%, 25.8 mV   9.1 / 9.9
and M7 in the column               119.1  3.28%, 23.0 mV   3.47%, 24.3 mV   8.3 / 9.7
and M5 of 0.216 um in the column   119.2  2.82%, 19.7 mV   2.99%, 21.0 mV   8.3 / 9.6
=================================  =====  ===============  ===============  ==============

The first row is from the layout before the SRAM clock buffers, and its power
figure was not kept. Every worst point is at an SRAM (``g_reorder[1]`` for VDD
and ``g_reorder[2]`` for VSS). Away from the SRAMs the worst cells read
15.0 mV on VDD (the row just below ``g_reorder[1]``) and 15.3 mV on VSS (just
above ``g_reorder[2]``), and the tiles' pins no more than 9.6 mV. The last
run read:

::

  OPEN  ir  0 of 2 items passed, 925 s
    fail drop/VDD: 2.8191 % (at most 2), 19.7 mV at g_reorder[1].u_reorder.u_sram.u_macro (369.5, 143.184)
    fail drop/VSS: 2.9934 % (at most 2), 21 mV at g_reorder[2].u_reorder.u_sram.u_macro (269.86, 17.064)
  figures: power_mw=119.19

=================================  =======  =======  =======  ========  ===
Layout                             Setup    Hold     Cells    Overflow  DRC
                                   SS (ps)  FF (ps)
=================================  =======  =======  =======  ========  ===
M8 and M9 only                     +73.9    +10.6    55,477   0         0
and M7 in the column               +79.6    +10.5    56,105   0         0
and M5 of 0.216 um in the column   +65.4    +9.3     56,296   0         0
=================================  =======  =======  =======  ========  ===

With the M8 and M9 change alone the cells and their places were exactly those
of the layout before (equal COMPONENTS sections in the DEF). The extra M7
straps changed the placement, although the port pins stayed where they were,
so the last two layouts have placements and scan chains of their own.

Remaining
---------

The drop is still over 2.0% on both rails, and what is left lies in the last
few microns above each SRAM. There the SRAM's 5.7 mA runs along the M6 straps,
0.288 um wide and 10.8 um apart for each rail, which keep the places and
width that the tile was analysed with, and then through the M5 to M6 vias
and the SRAM's M4 pins. More M6 straps over the SRAMs would help most, but the
SRAMs of cores 0 and 2 stand at the column's west edge, where M6 must stay
sparse for the tile buses. M7 straps over each SRAM in the SRAMs' own grid
were not tried.

Not checked on the last layout: the scan shift simulation, the timing
sign-off, and DRC of the new straps (M8 and M9 keep the widths that passed
before, on a denser pitch, and the wider M5 is on the kit's width grid). The
layout picture in ``finish`` was not redrawn.
