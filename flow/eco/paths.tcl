# Worst setup and hold paths through the cells that the ECO added, at the
# session's corner, on the ECO'd top's extracted parasitics and the func mode

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set ::clock_tree_built 1
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_input_delay -clock clk -max $scan_enable_arrival [get_ports $scan_enable]

set file [open $::env(ADDED_CELLS)]
set added {}
foreach name [split [string trim [read $file]] \n] {
  lappend added [string map {\\ {}} $name]
}
close $file
set cells [get_cells $added]
if {[llength $cells] != [llength $added]} {
  error "paths: [llength $cells] of [llength $added] added cells found"
}

set report $::env(STAGE_DIR)/reports/eco_paths_$corner_tag.rpt
set out [open $report w]
puts $out "# paths through the [llength $added] cells that the ECO added, corner $corner_tag"
close $out
foreach delay {max min} {
  report_checks -path_delay $delay -through $cells -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay $delay -through $cells -digits 1 -fields {fanout cap slew} >> $report
}
puts "paths: $report"
