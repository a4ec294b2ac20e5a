# Settings of the top level's layout, by stage (um unless named otherwise)

# Floorplan
set tile_cell dsu_tile
set sram_cell fakeregfile_128x64
set site_name asap7sc7p5t

# The die is 4:1 and the column takes what the tiles and channels leave of
# the width. Channels are multiples of the tile grid (0.432 x 2.16), so that
# every tile lands on that grid as well.
set aspect_ratio 4.0
set tile_grid_x 0.432
set tile_grid_y 2.16
set tile_channel 5.184
set column_channel 5.184
set row_channel 8.64

# narrowest column that still holds the top's own cells
set column_min_width 60.0

# The reorder SRAM of a core is found by the core number in its instance path.
set sram_core_pattern {g_reorder\\?\[(\d)}

# rows kept off the macros' edges
set macro_row_halo_x 1.08
set macro_row_halo_y 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Reset synchronizers stay plain flops, because no scan flop of the kit has an
# asynchronous reset.
set scan_enable scan_en
set scan_exclude {*reset_sync*}

# pins
set core_port_window 120.0
set core_pin_layer M7
set west_pin_layers {M4 M6}

# Power grid
set rail_width 0.018

# M5 straps over the column and channels, where the top has rows of its own.
# At 0.216 um the M5 to M6 vias get four cuts instead of two.
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 1.5

# The M6 straps are placed alike over every tile. Their centres are counted
# from the tile's edge that faces the row channel, which is y = 0 of the
# tile's own LEF in all twelve orientations, and pdngen takes an offset as a
# strap's centre. The tile's IR analysis takes its sources at these crossings
# with its M5 straps.
set m6_width 0.288
set m6_pitch 10.8
set m6_first_vdd 2.7
set m6_first_vss 8.1

# one pair in the row channel, from the south tiles' edge
set m6_channel_vss 2.16
set m6_channel_vdd 6.48

set m7_width 0.544
set m7_pitch 21.6
set m7_offset 5.4

# In the column M7 straps lie every 2.7 um, four of VDD and then four of VSS,
# because the column's south strip is fed from the VSS bump row 50 um away
# and its north strip from the VDD row 35 um away.
set m7_column_step [expr {$m7_pitch / 8}]

# An M8 pair every 5.4 um spreads the bumps' current across the column. At
# 1.6 um the straps keep the 1.0 um spacing of wide M8.
set m8_width 1.6
set m8_pitch 5.4
set m8_offset 4.0

# Bumps stand on a 50 um array for each rail, VSS 25 um to the east of VDD
# (VDD columns at x = 25 + 50k). M9 straps lie on a grid of an eighth of that
# pitch, four of VDD and then four of VSS, so that the 16 um pad of each bump
# covers three straps of its own net.
set bump_pitch 50.0
set bump_first_vdd 25.0
# The IR analysis feeds each 16 um pad at nine points, on its three straps at
# the bump's y and 4 um above and below it, all inside the pad.
set bump_pad_diameter 16.0
set bump_point_rise 4.0
# 2.0 um is the widest M9 strap.
set m9_width 2.0
set m9_step [expr {$bump_pitch / 8}]

# Reorder SRAM grid. Its M5 straps replace the column's over the SRAM, a pair
# every 1.08 um, so that every M4 pin has vias to both nets within 0.6 um of
# any point, and two M7 pairs stand over each SRAM.
set sram_m5_width 0.312
set sram_m5_spacing 0.072
set sram_m5_pitch 1.08
set sram_m5_offset 0.5
set sram_m7_pitch 4.32
set sram_m7_spacing 0.5
set sram_m7_offset 1.5

# cut pitches that keep the upper vias apart by the deck's spacing
set v6_cut_pitch 0.078
set v7_cut_pitch 0.078
set v8_cut_pitch 0.114

# Placement
# Repair keeps to the data inverters. A clock inverter (CKINVDC) that it put
# on a scan link hid the link from the chain trace, which follows BUF and INV
# cells.
set data_dont_use {CKINVDC*}
set signal_layers M2-M7
set clock_layers M4-M7
set signal_estimate_layers {M4 M5}
set clock_estimate_layer M5
set place_density 0.65
set setup_margin 0.0

# Scan
# Chains 0 to 3 run on clk through the twelve tiles and then through a strip
# of the column each. Chain 4 takes the cfg_clk registers.
set scan_chain_count 4
set scan_register_clock cfg_clk
set scan_band_height 1.08
# about the spacing of the tree's leaves in the column
set scan_leaf_band_height 6.48
set scan_port_buffer BUFx4_ASAP7_75t_R
set synchronizer_first_stage {*_sync.meta*}

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set sram_clock_pins {wclk rclk}
# tree levels between an SRAM's clock tap and the leaf beside it
set sram_clock_tap_levels 3
set hold_margin 10
set late_setup_margin 5
# scan_en is held by case analysis in both sign-off modes, so only the flow
# times it. The late stages count it from the ideal clock edge as placement
# does, because from the tree's mean arrival it would miss the one-period
# bound into the cfg_clk domain by some 160 ps.
set scan_enable_arrival 444

# Routing
set route_bottom_layer M2
set route_top_layer M7
set route_adjustment 0.20
# The core ports turn from M7 onto M6 at the die's north and south edges
# beside their windows, and the tile buses cross the tiles on M6, so the
# upper two layers keep more of their tracks.
set route_upper_layers M6-M7
set route_upper_adjustment 0.0

# Finish
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# A speed grade's own settings, read over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(GRADE).tcl]
}
