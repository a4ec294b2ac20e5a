# dsu_tile floorplan: outline, rows, tracks, pins, taps and scan flops

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

load_netlist

# outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$tile_width - $core_margin_x}] [expr {$tile_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Issue and return buses face the center column from the west edge. Clock,
# reset and scan sit in the middle of the south edge, facing the row channel.
set bus_ports [lmap port [get_ports $bus_pins] {get_name $port}]
set control_ports [lmap port [get_ports $control_pins] {get_name $port}]
set middle [expr {$tile_width / 2}]
set_io_pin_constraint -pin_names $bus_ports -region left:[join $bus_pin_window -]
set_io_pin_constraint -pin_names $control_ports \
  -region bottom:[expr {$middle - $control_pin_span / 2}]-[expr {$middle + $control_pin_span / 2}]
place_pins -hor_layers $bus_pin_layer -ver_layers $control_pin_layer

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

replace_scan_flops $scan_enable $scan_exclude

hook floorplan_end
report_stage
save_checkpoint
