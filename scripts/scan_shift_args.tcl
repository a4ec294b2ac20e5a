# Length and inversion of each scan chain, from a level's chain file (chain,
# position, instance, inverting; by spaces or commas), printed as plusargs for
# the shift bench. At the top, an entry that names a tile (u_tile_N) stands
# for that tile's chain of the same number, from the tile's chain file.
# usage: tclsh scripts/scan_shift_args.tcl CHAIN_FILE [TILE_CHAIN_FILE]

proc stop {text} {
  puts stderr "scan_shift_args: $text"
  exit 1
}

proc flag {word file number} {
  switch -nocase -- $word {
    1 - yes - true {return 1}
    0 - no - false {return 0}
  }
  stop "$file:$number: inverting is '$word', not 0 or 1"
}

proc is_tile {instance} {
  return [regexp {^u_tile_\d+$} [string map {\\ {}} $instance]]
}

# chain -> list of {position instance inverting}, sorted by position
proc read_chains {file} {
  if {![file readable $file]} {
    stop "no chain file $file"
  }
  set chains [dict create]
  set channel [open $file]
  set number 0
  set first 1
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
      continue
    }
    set fields [regexp -all -inline {[^\s,]+} $line]

    # a header line may come first
    if {$first && ![string is integer -strict [lindex $fields 0]]} {
      set first 0
      continue
    }
    set first 0

    if {[llength $fields] != 4} {
      stop "$file:$number: [llength $fields] fields where 4 are expected: $line"
    }
    lassign $fields chain position instance inverting
    if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
      stop "$file:$number: chain and position must be integers: $line"
    }
    dict lappend chains $chain [list $position $instance [flag $inverting $file $number]]
  }
  close $channel
  if {![dict size $chains]} {
    stop "$file holds no chain"
  }

  # chains 0 to N-1, each with positions 0 to its length - 1, every flop once
  set seen [dict create]
  set count [dict size $chains]
  for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $chains $chain]} {
      stop "$file has $count chains but no chain $chain"
    }
    set entries [lsort -integer -index 0 [dict get $chains $chain]]
    set expected 0
    foreach entry $entries {
      lassign $entry position instance
      if {$position != $expected} {
        stop "$file: chain $chain has position $position where $expected is expected"
      }
      if {[dict exists $seen $instance] && ![is_tile $instance]} {
        stop "$file: $instance is on chain $chain and on chain [dict get $seen $instance]"
      }
      dict set seen $instance $chain
      incr expected
    }
    dict set chains $chain $entries
  }
  return $chains
}

lassign $argv chain_file tile_chain_file
if {$chain_file eq ""} {
  stop "usage: scan_shift_args.tcl CHAIN_FILE \[TILE_CHAIN_FILE\]"
}
set chains [read_chains $chain_file]
set tile_chains [expr {$tile_chain_file ne "" ? [read_chains $tile_chain_file] : {}}]

set words [list +chains=[dict size $chains]]
dict for {chain entries} $chains {
  set length 0
  set parity 0
  set tiles 0
  foreach entry $entries {
    lassign $entry position instance inverting
    if {[is_tile $instance]} {
      if {![dict exists $tile_chains $chain]} {
        stop "chain $chain passes $instance, but no tile chain $chain was given"
      }
      foreach tile_entry [dict get $tile_chains $chain] {
        incr length
        set parity [expr {$parity ^ [lindex $tile_entry 2]}]
      }
      incr tiles
    } else {
      incr length
      set parity [expr {$parity ^ $inverting}]
    }
  }
  lappend words +length$chain=$length +invert$chain=$parity
  puts stderr [format "chain %d: %d flops%s, %s" $chain $length \
    [expr {$tiles ? " through $tiles tiles" : ""}] [expr {$parity ? "inverting" : "not inverting"}]]
}
puts [join $words]
