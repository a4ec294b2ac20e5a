# Operand file's share of the tile's cell area, read from its placed or final DEF

set opfile_limit 35.0
set opfile_unit u_opfile

proc stop {text} {
  puts "check_opfile_area: $text"
  puts "check_opfile_area: FAIL"
  exit 1
}

foreach name {DEF_FILE LEF_FILES} {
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
if {$block eq "NULL" || [$block getName] ne "dsu_tile"} {
  stop "$::env(DEF_FILE) holds no dsu_tile"
}
set dbu [$block getDbUnitsPerMicron]

# Synthesis keeps each unit's path at the front of its cell names. Buffers
# that placement and the clock tree add later have names of their own and
# count for the tile only, so the share can only fall from synthesis on.
set opfile_area 0.0
set opfile_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  if {[string match "$opfile_unit.*" [string map {\\ {}} [$inst getName]]]} {
    set opfile_area [expr {$opfile_area + $area}]
    incr opfile_cells
  }
}
if {$opfile_cells == 0} {
  stop "no cell of $opfile_unit in $::env(DEF_FILE); the unit paths are lost"
}

set share [expr {100.0 * $opfile_area / $total_area}]
set passed [expr {$share <= $opfile_limit}]
puts [format "dsu_tile opfile_area_pct %s  %.1f%% of %.1f um2 (at most %.0f%%), %d cells and %.1f um2 under %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $total_area $opfile_limit $opfile_cells $opfile_area $opfile_unit]
exit [expr {!$passed}]
