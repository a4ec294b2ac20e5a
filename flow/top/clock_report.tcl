# Clock arrival at each tile's clock pin against the mean at the column's
# registers. A tile's own tree (max_clock_tree_path in its view) comes on
# top of its pin arrival. With two corners loaded, the late column is the
# slow corner's and the early one the fast corner's.
proc report_tile_clocks {file} {
  set report [open $file w]
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      puts $report [format "mean clk arrival at the registers, %-5s %7.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
  } else {
    puts $report [format "mean clk arrival at the registers  %7.1f ps" [mean_clock_arrival clk]]
  }
  puts $report ""
  puts $report [format "%-10s %12s %12s" tile "late (ps)" "early (ps)"]
  foreach pin [lsort -dictionary [lmap pin [get_pins u_tile_*/clk] {get_full_name $pin}]] {
    set pin_object [get_pins $pin]
    puts $report [format "%-10s %12.1f %12.1f" [lindex [split $pin /] 0] \
      [get_property $pin_object arrival_max_rise] [get_property $pin_object arrival_min_rise]]
  }
  close $report
}
