# Stage reports: timing, size and flavour mix, in STAGE_DIR/reports

proc report_stage {} {
  set dir $::env(STAGE_DIR)/reports
  file mkdir $dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

  # cells by kind; taps and fill count for utilization but not as cells
  set cells 0
  set cell_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  set flavours [dict create R 0 L 0 SL 0]
  set scan_flops 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      set physical_area [expr {$physical_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
  set utilization [expr {100.0 * ($cell_area + $physical_area) / ($core_area - $macro_area)}]

  set summary [open $dir/summary.rpt w]
  puts $summary [format "%-26s %s" stage "$::env(LEVEL) $::env(STAGE)"]
  puts $summary [format "%-26s %.1f" "worst setup slack (ps)" [worst_slack -max]]
  puts $summary [format "%-26s %.1f" "total negative slack (ps)" [total_negative_slack -max]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $summary [format "%-26s %.1f" "worst hold slack (ps)" [worst_slack -min]]
    if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
      foreach scene $::env(CORNERS) {
        puts $summary [format "%-26s %.1f / %.1f" "$scene setup / hold (ps)" \
          [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
      }
    }
  }
  puts $summary [format "%-26s %.2f" "core area (um2)" $core_area]
  puts $summary [format "%-26s %.2f" "macro area (um2)" $macro_area]
  puts $summary [format "%-26s %.2f" "cell area (um2)" $cell_area]
  puts $summary [format "%-26s %.2f" "tap and fill area (um2)" $physical_area]
  puts $summary [format "%-26s %.1f" "utilization (%)" $utilization]
  puts $summary [format "%-26s %d" "cells" $cells]
  puts $summary [format "%-26s %d" "sequential cells" $flops]
  puts $summary [format "%-26s %d" "scan flops" $scan_flops]
  dict for {flavour count} $flavours {
    puts $summary [format "%-26s %d (%.1f%%)" "$flavour cells" $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $summary

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.rpt
  report_tns > $dir/tns.rpt
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 20 -digits 1 > $dir/hold_paths.rpt
    if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
      set scene_options [lmap scene $::env(CORNERS) {list -scenes $scene}]
    } else {
      set scene_options [list {}]
    }
    file delete $dir/clock.rpt
    foreach options $scene_options {
      report_clock_skew -digits 1 {*}$options >> $dir/clock.rpt
      report_clock_latency -digits 1 {*}$options >> $dir/clock.rpt
    }
  }
  report_design_area > $dir/area.rpt
}
