# Netlist of a layout checkpoint, as the equivalence check reads it

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# The scan outputs come off this copy, as they come off the reference. Their
# nets stay behind as wires. A finished layout keeps its port nets from
# change, so that mark is taken off first.
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(REMOVED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      if {[$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 0
      }
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
puts "ports removed: $removed"

# Registers that the reference's synthesis named otherwise, where the layout
# keeps an older synthesis's names (an ECO): renamed in this copy only.
if {[info exists ::env(REGISTER_MAP)] && $::env(REGISTER_MAP) ne ""} {
  set file [open $::env(REGISTER_MAP)]
  set renamed 0
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line from to
    set inst [$block findInst [string map {[ \\[ ] \\]} $from]]
    if {$inst eq "NULL"} {
      error "netlist: no register $from to rename"
    }
    $inst rename [string map {[ \\[ ] \\]} $to]
    incr renamed
  }
  close $file
  puts "registers renamed: $renamed"
}

# taps, fillers and decaps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {($type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type])
      && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "cells left out: $physical"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
