# ECO, spare routing: the nets whose connections the spare logic changed are
# routed again, incrementally, with every cell where it is

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set ::clock_tree_built 1
load_checkpoint
set_input_delay -clock clk -max $scan_enable_arrival [get_ports $scan_enable]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# Changed nets, as the logic step wrote them down
set changed [dict create]
set file [open [file dirname $::env(INPUT_DB)]/reports/changes.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^connect \S+ (\S+) \(was (\S+)\)} $line -> net old]} {
    dict set changed $net 1
    dict set changed $old 1
  } elseif {[regexp {^net (\S+) from} $line -> net]} {
    dict set changed $net 1
  } elseif {[regexp {^move \S+ (\S+) -> (\S+)} $line -> from to]} {
    dict set changed $from 1
    dict set changed $to 1
  }
}
close $file
puts "eco: [dict size $changed] nets to route"

# Every cell stays put, the spares too.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# cfg_wdata[16] runs from the west edge over the tiles to the register block,
# with no spare on its way, so it takes the upper layers that the tiles
# leave free.
set write_bit_net {cfg_wdata[16]}
set_net_routing -layers $route_upper_layers [get_nets $write_bit_net]

global_route -start_incremental
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken off"
global_route -end_incremental

detailed_route -output_drc $report_dir/drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
global_connect
check_supplies

foreach inst $held {
  $inst setPlacementStatus PLACED
}

set markers 0
if {[file exists $report_dir/drc.rpt]} {
  set file [open $report_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

# wire length of each changed net
set lengths_report [open $report_dir/nets.rpt w]
set dbu [$block getDbUnitsPerMicron]
foreach name [lsort [dict keys $changed]] {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  puts $lengths_report [format "%-40s %8.1f um" $name $length]
}
close $lengths_report

set route_report [open $report_dir/route.rpt w]
puts $route_report [format "%-26s %s" "nets rerouted" [dict size $changed]]
puts $route_report [format "%-26s %s" "router DRC markers" $markers]
close $route_report

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# the long new wire: its load, and its slew at each corner of the session
set report $report_dir/write_bit.rpt
report_net -digits 3 [get_nets $write_bit_net] > $report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -through [get_nets $write_bit_net] -fields {slew cap} -digits 1 >> $report
}
report_stage
save_checkpoint
