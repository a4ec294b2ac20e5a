# dsu_tile settings by stage of the flow

# floorplan
# Width is a multiple of 0.432 um and height of 2.16 um, so that copies
# mirrored about either axis stay on the site and track grid.
set tile_width 79.488
set tile_height 75.6
set core_margin_x 0.54
set core_margin_y 1.08
set bus_pins {issue_* ret_*}
# In tiles 2, 3, 8 and 9 the upper part of the west edge faces a reorder SRAM
# (33.6 um and its halo), so the bus pins keep to the lower part.
set bus_pin_window [list 1.62 [expr {$tile_height - 36.72}]]
set bus_pin_layer M4
set control_pins {clk rst_n scan_*}
set control_pin_layer M3
set control_pin_span 20.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set scan_enable scan_en
set scan_exclude {}
set scan_chains 4

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# placement
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.62
# scan_en arrival for the setup repair (ps): the SDC's 444 plus about 340
# that the top takes to reach the tiles at the far end of the die
set scan_enable_arrival 780

# clock tree
# The tree is estimated on M5, whose resistance is under half that of the
# platform's default clock wire, and built of strong LVT buffers to keep
# insertion short.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
# Hold is repaired 10 ps past the SDC's uncertainty, because flat timing of
# the top reads hold inside a tile 4 to 6 ps worse than the tile alone.
set hold_margin 10
set setup_margin 5

# routing
set route_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M5

# finish
# Each flavour needs its own fillers, because the implant layers differ.
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# A speed grade's own settings, read over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(GRADE).tcl]
}
