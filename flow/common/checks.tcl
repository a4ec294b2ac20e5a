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
