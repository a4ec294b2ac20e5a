# Static IR drop of tile and top together, from the two levels' sign-off reports
# usage: tclsh scripts/check_ir_total.tcl TILE_REPORT TOP_REPORT

package require json

# A tile's rail hangs off the top's, so the drops add: the tile's worst point
# sees the top's worst drop plus its own. The specification shares 1.0% to
# the tile and 2.0% to the top.
set total_limit 3.0

proc stop {text} {
  puts "check_ir_total: $text"
  puts "check_ir_total: FAIL"
  exit 1
}

# Worst drop of each supply net in percent, from the ir check's items
# (drop/NET, text starting with the figure in %).
proc rail_drops {report} {
  if {![file readable $report]} {
    stop "no sign-off report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} data]} {
    stop "$report is not JSON: $data"
  }
  if {![dict exists $data checks ir items]} {
    stop "$report has no ir check; it was not run at this level"
  }
  set drops [dict create]
  foreach item [dict get $data checks ir items] {
    set name [dict get $item name]
    set status [dict get $item status]
    if {![regexp {^drop/(.+)$} $name -> net]} {
      continue
    }
    if {$status eq "error"} {
      stop "$report: $name could not be measured: [dict get $item text]"
    }
    if {![regexp {^\s*([-+0-9.eE]+)\s*%} [dict get $item text] -> value] || ![string is double -strict $value]} {
      stop "$report: $name gives no figure in '[dict get $item text]'"
    }
    dict set drops $net $value
  }
  if {![dict size $drops]} {
    stop "$report: the ir check gives no drop for any net"
  }
  return $drops
}

lassign $argv tile_report top_report
if {$tile_report eq "" || $top_report eq ""} {
  stop "usage: check_ir_total.tcl TILE_REPORT TOP_REPORT"
}
set tile [rail_drops $tile_report]
set top [rail_drops $top_report]

set nets [lsort -unique [concat [dict keys $tile] [dict keys $top]]]
set faults 0
foreach net $nets {
  if {![dict exists $tile $net] || ![dict exists $top $net]} {
    puts [format "ir_drop_total_pct %-4s FAIL  measured only at the %s" $net \
      [expr {[dict exists $tile $net] ? "tile" : "top"}]]
    incr faults
    continue
  }
  set total [expr {[dict get $tile $net] + [dict get $top $net]}]
  set passed [expr {$total <= $total_limit}]
  if {!$passed} {
    incr faults
  }
  puts [format "ir_drop_total_pct %-4s %s  %.2f%% (at most %.1f%%), tile %.2f%% and top %.2f%%" \
    $net [expr {$passed ? "PASS" : "FAIL"}] $total $total_limit [dict get $tile $net] [dict get $top $net]]
}
exit [expr {$faults > 0}]
