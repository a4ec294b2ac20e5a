# ECO, routing: repair of the new logic at the slow and fast corners, then
# incremental global and detailed routing of the nets that the ECO touched

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/eco/eco.tcl

set ::clock_tree_built 1
load_checkpoint
set_dont_use $data_dont_use
set_input_delay -clock clk -max $scan_enable_arrival [get_ports $scan_enable]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
set_global_routing_layer_adjustment $route_upper_layers $route_upper_adjustment
set block [ord::get_db_block]

# The ECO's cells are those that the base's finish DEF lacks, which the logic
# step listed; the base's stay where they are and keep their sizes.
set new_ids [dict create]
set base_ids [dict create]
set base_cells {}
set file [open [file dirname [file dirname $::env(INPUT_DB)]]/eco_logic/reports/changes.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^added \w+ (\S+)} $line -> name]} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "eco: added cell $name is not in the database"
    }
    dict set new_ids [$inst getId] 1
  }
}
close $file
foreach inst [$block getInsts] {
  if {![dict exists $new_ids [$inst getId]]} {
    dict set base_ids [$inst getId] 1
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      lappend base_cells $inst
    }
  }
}
foreach inst $base_cells {
  $inst setDoNotTouch 1
}
puts "eco: [dict size $new_ids] new cells, [llength $base_cells] base cells kept as they are"

# Nets that the ECO touched: those on a new cell's pins
set touched [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_ids [$inst getId]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getId] $net
    }
  }
}
puts "eco: [dict size $touched] nets touched"

# Repair works on those nets alone. On global-route estimates it saw hold
# misses on the base's own paths that the extracted base does not have, and
# buffered them.
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getId]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "eco: [llength $kept_nets] other nets kept as they are"

# Global route of the touched nets, and repair on its wires
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $late_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair buffers are new cells too: the base's stay locked while they are
# legalised.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $base_ids [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a cell that the ECO added is routed again, repair's among them.
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $base_ids [$inst getId]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getId] $net
    }
  }
}
puts "eco: $added cells added in all"
set list [open $stage_dir/added_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_ids [$inst getId]]} {
    puts $list [$inst getName]
  }
}
close $list
set rerouted 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken off for rerouting"
global_route -end_incremental

detailed_route -output_drc $stage_dir/reports/drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
global_connect
check_supplies

set markers 0
if {[file exists $stage_dir/reports/drc.rpt]} {
  set file [open $stage_dir/reports/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set route_report [open $stage_dir/reports/route.rpt w]
puts $route_report [format "%-26s %s" "nets rerouted" $rerouted]
puts $route_report [format "%-26s %s" "router DRC markers" $markers]
close $route_report

foreach inst $base_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage
save_checkpoint
