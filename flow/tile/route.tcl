# dsu_tile routing: global route, repair on its wires, detailed route on M2 to M5

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

set ::clock_tree_built 1
load_checkpoint
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment

# global route
# A route with overflow stops the stage, so that the congestion report is read
# before any setting changes.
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

# repair on global-route wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_input_delay {*}[at_mean_arrival clk] -max $scan_enable_arrival [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_constraints $::env(SDC_FILE)
detailed_placement
global_route -end_incremental
check_placement -verbose

# detailed route
# ASAP7's LEF has no antenna rules, so the antenna count stays 0 on this kit.
utl::teeStringBegin
detailed_route -output_drc $stage_dir/reports/drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
set detail_log [utl::teeStringEnd]
set markers unknown
foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $detail_log] {
  set markers $count
}
set antennas [check_antennas]
hook route_end
global_connect
check_supplies

set route_report [open $stage_dir/reports/route.rpt w]
puts $route_report [format "%-26s %s" "global route overflow" $overflow]
puts $route_report [format "%-26s %s" "antenna nets" $antennas]
puts $route_report [format "%-26s %s" "router DRC markers" $markers]
close $route_report

# Extraction drops the router's patches, so the database and DEF are written
# before it.
save_checkpoint
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage
