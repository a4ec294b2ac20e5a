# SLVT share of a level's standard cells, read from its placed or final DEF

set slvt_limit 32.0

proc stop {text} {
  puts "check_slvt: $text"
  puts "check_slvt: FAIL"
  exit 1
}

foreach name {LEVEL DEF_FILE LEF_FILES} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {![file readable $::env(DEF_FILE)]} {
  stop "no DEF $::env(DEF_FILE)"
}
if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} message]} {
  stop $message
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(LEVEL)} {
  stop "$::env(DEF_FILE) holds no design $::env(LEVEL)"
}

# Taps, fill and decap carry no logic and are left out, and so are macros,
# which the tile's own run counts.
set count [dict create R 0 L 0 SL 0]
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr count $flavour
}
if {[llength $unknown]} {
  stop "[llength $unknown] cells of no known Vt flavour, first [lindex $unknown 0]"
}

set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$total == 0} {
  stop "no standard cells in $::env(DEF_FILE)"
}
set share [expr {100.0 * [dict get $count SL] / $total}]
set passed [expr {$share <= $slvt_limit}]
puts [format "%s slvt_share_pct %s  %.1f%% of %d cells (at most %.0f%%), LVT %.1f%%, RVT %.1f%%, %d taps, fill and macros left out" \
  $::env(LEVEL) [expr {$passed ? "PASS" : "FAIL"}] $share $total $slvt_limit \
  [expr {100.0 * [dict get $count L] / $total}] [expr {100.0 * [dict get $count R] / $total}] $left_out]
exit [expr {!$passed}]
