# Vaquita-DSU top settings of the 1 GHz grade, read after the 900 MHz line's

# placement
# Core port buffers one row apart from the die edge inwards, outputs first.
# The 900 MHz line spreads them over the channel's whole reach, and the
# result ports' buffers end up 63 to 74 um from their pins.
set port_buffer_row_pitch 1

# scan_en
# The grade's flow times scan_en as early as its SDC lets it. At the
# functional period, with the SDC's 40% after the mean clock arrival,
# scan_en would reach the far tiles' clock gates up to 185 ps late, and
# repair, which goes by the worst end, would stall on it. The timer swaps a
# maximum that lies under the minimum, and the SDC's minimum is 0 after the
# mean clock arrival at our registers: 0 before the tree, and about 490 ps
# from the clock edge after it, so the later stages take 500. The shift
# mode gives scan_en 6 ns of its 10 ns period. The grade claims no scan
# enable that switches within a functional cycle.
set scan_enable_place_arrival 0
set scan_enable_arrival 500

# spare cells
# About 1% of the top's cells, for metal-only fixes after release. They are
# created after global placement beside the column's control units, with
# their inputs tied, and none joins a scan chain.
set spare_prefix spare_
lappend scan_exclude ${spare_prefix}*

# The kit has no 2-input mux, so AO22x1 stands in for one: the select goes
# to one AND directly and to the other through a spare inverter.
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
  buf   BUFx4_ASAP7_75t_R
  mux2  AO22x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# A group is eight gates in one row with a tie cell of its own, which holds
# 15 inputs, or 18 with a flop. The groups of a unit stand 4.32 um apart or
# more.
set spare_group {nand2 2 nor2 2 inv 2 buf 1 mux2 1}
set spare_group_spacing 4.32

# Groups and flops by unit, found by instance name: 51 groups and 14 flops,
# 422 spares in all. A unit's flops join its first groups.
set spare_units {
  scheduler u_scheduler.             8 2
  regs      u_regs.                  4 2
  reorder0  g_reorder[0].u_reorder.  7 2
  reorder1  g_reorder[1].u_reorder.  7 2
  reorder2  g_reorder[2].u_reorder.  7 2
  reorder3  g_reorder[3].u_reorder.  7 2
  return    u_return_arb.           11 2
}
