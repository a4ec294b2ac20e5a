# Netlist of a layout checkpoint, as the equivalence check reads it

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# The scan outputs come off this copy, as they come off the reference. Their
# nets stay behind as wires.
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(REMOVED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
puts "ports removed: $removed"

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
