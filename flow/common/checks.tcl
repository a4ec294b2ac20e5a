# Checks that stop a stage

# Reads an SDC and fails if any of its names matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
  if {$misses} {
    error "$file: $misses names match nothing"
  }
}

# Fails if a cell or macro has a supply pin that no net reaches.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# Fails on an endpoint without a timing check, an unclocked register, a
# missing port delay or a combinational loop. check_setup only warns, so its
# text is read back.
proc check_timing_setup {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  if {[regexp {Warning} $text]} {
    error "the constraints leave gaps:\n$text"
  }
}

# Fails if a macro is unplaced or movable, lies outside the die, sits off the
# manufacturing grid or overlaps another macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} {
    set grid 1
  }
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name reaches outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros checked: [llength $macros]"
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
}
