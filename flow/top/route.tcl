# Top level routing: global route, repair on its wires, detailed route on M2 to M7

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set ::clock_tree_built 1
load_checkpoint
set_dont_use $data_dont_use
set_input_delay -clock clk -max $scan_enable_arrival [get_ports $scan_enable]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment

# Global route
# Over the tiles only M6 and M7 are free. A route with overflow stops the
# stage, so that the congestion report is read before anything else changes.
hook route_start
utl::teeStringBegin
global_route -verbose -congestion_report_file $stage_dir/reports/congestion.rpt
set global_log [utl::teeStringEnd]
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_log -> overflow
puts "global route overflow: $overflow"
if {$overflow ne "0"} {
  error "global route overflow: $overflow"
}

# Repair on global-route wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $late_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ASAP7's LEF has no antenna rules, so this finds nothing there.
set antennas_after_global [check_antennas]

# Detailed route
detailed_route -output_drc $stage_dir/reports/drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
set antennas [check_antennas]
hook route_end
global_connect
check_supplies

set markers 0
if {[file exists $stage_dir/reports/drc.rpt]} {
  set file [open $stage_dir/reports/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set route_report [open $stage_dir/reports/route.rpt w]
puts $route_report [format "%-26s %s" "global route overflow" $overflow]
puts $route_report [format "%-26s %s" "antenna nets" $antennas]
puts $route_report [format "%-26s %s" "router DRC markers" $markers]
close $route_report

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage
save_checkpoint
