# Scan chain order of a stitched level, read from its DEF: one line a flop
# (chain, position from scan_in, instance, 1 where the value reaching the next
# stop is the flop's complement)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# The stops that a net reaches through buffers and inverters: a scan flop's
# SI or a scan output port, each with the parity of the inverters passed.
proc chain_stops {net inverted depth} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $cell]} {
      lappend stops [list flop $iterm $inverted]
    } elseif {$depth < 16 && [regexp {^(BUF|INV)} $cell match kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend stops {*}[chain_stops $output [expr {$kind eq "INV" ? !$inverted : $inverted}] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm $inverted]
    }
  }
  return $stops
}

set faults 0
set lines {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
set on_chains 0
foreach port $ports {
  regexp {\[(\d+)\]} $port -> chain
  set stops [chain_stops [[$block findBTerm $port] getNet] 0 0]
  set position 0
  while {1} {
    if {[llength $stops] != 1} {
      puts stderr "chain $chain: [llength $stops] stops after position $position"
      incr faults
      break
    }
    lassign [lindex $stops 0] kind stop inverted
    if {$position == 0 && $inverted} {
      puts stderr "chain $chain: $port reaches its first flop inverted"
      incr faults
    }
    if {$kind eq "port"} {
      if {[$stop getName] ne "scan_out\[$chain\]"} {
        puts stderr "chain $chain: ends at [$stop getName]"
        incr faults
      }
      break
    }
    set inst [$stop getInst]
    set qn [[$inst findITerm QN] getNet]
    set stops [chain_stops $qn 1 0]
    set parity [expr {[llength $stops] == 1 ? [lindex $stops 0 2] : 1}]
    lappend lines "$chain $position [string map {\\ {}} [$inst getName]] $parity"
    incr position
    if {$position > $flop_count} {
      puts stderr "chain $chain: loops"
      incr faults
      break
    }
  }
  puts stderr "chain $chain: $position flops"
  incr on_chains $position
}

if {$on_chains != $flop_count} {
  puts stderr "$on_chains of $flop_count scan flops on the chains"
  incr faults
}
set out [open $::env(CHAIN_FILE) w]
puts $out [join $lines \n]
close $out
if {$faults} {
  puts stderr "scan_chains: $faults faults"
  exit 1
}
