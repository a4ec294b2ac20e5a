# Length and inversion of each scan chain, from a level's chain file (chain,
# position, instance, inverting; by spaces or commas), printed as plusargs for
# the shift bench. At the top, an entry that names a tile (u_tile_N) stands
# for that tile's chain of the same number, from the tile's chain file.
# With -probes, it also writes the order bench's include file, which reads
# every flop of the chains at its output pin in the netlists given.
# usage: tclsh scripts/scan_shift_args.tcl [-probes FILE -netlist NETLIST ...] CHAIN_FILE [TILE_CHAIN_FILE]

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

  # chains 0 to N-1 in that order, each with positions 0 to its length - 1,
  # every flop once
  set seen [dict create]
  set count [dict size $chains]
  set sorted [dict create]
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
    dict set sorted $chain $entries
  }
  return $sorted
}

# The instance statement around index: {module cell instance}
proc statement_at {file text index starts} {
  set start [expr {[string last ";" $text $index] + 1}]
  set head [string range $text $start [expr {$start + 2000}]]
  if {![regexp {^\s*(\S+)\s+(?:\\(\S+)|([^\s(]+))} $head -> cell escaped plain]} {
    stop "$file: can't read the statement at character $index"
  }
  set module ""
  dict for {module_start name} $starts {
    if {$module_start < $start} {
      set module $name
    }
  }
  return [list $module $cell $escaped$plain]
}

# Flops (instances with a Q or QN pin) and instances of the netlists' own
# modules, found by searching the text, since a regexp or a loop over all
# 700,000 statements of the top takes half a minute in Tcl
proc read_netlists {files} {
  global instance_cell instance_output modules
  set texts {}
  set starts {}
  foreach file $files {
    if {![file readable $file]} {
      stop "no netlist $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set module_starts {}
    foreach {match name} [regexp -all -inline -line {^\s*module\s+\\?([^\s(;]+)} $text] {
      dict set module_starts [string first $match $text] $name
      lappend modules $name
    }
    if {![dict size $module_starts]} {
      stop "$file holds no module"
    }
    dict set texts $file $text
    dict set starts $file $module_starts
  }

  dict for {file text} $texts {
    set module_starts [dict get $starts $file]
    set index 0
    while {[set index [string first .Q $text $index]] >= 0} {
      set before [string index $text [expr {$index - 1}]]
      set after [string range $text $index+2 $index+3]
      incr index 2
      if {$before ni {" " "\n" "\t" ( ,}} {
        continue
      } elseif {[string index $after 0] eq "("} {
        set pin Q
      } elseif {$after eq "N("} {
        set pin QN
      } else {
        continue
      }
      lassign [statement_at $file $text $index $module_starts] module cell name
      set instance_cell($module,$name) $cell
      if {$pin eq "QN" || ![info exists instance_output($module,$name)]} {
        set instance_output($module,$name) $pin
      }
    }
    foreach module $modules {
      set index 0
      while {[set index [string first " $module " $text $index]] >= 0} {
        incr index
        lassign [statement_at $file $text $index $module_starts] parent cell name
        if {$cell eq $module} {
          set instance_cell($parent,$name) $cell
        }
      }
    }
  }
}

proc sv_name {name} {
  if {[regexp {^[A-Za-z_][\w$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# options, then the chain files
set probe_file ""
set netlists {}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -probes {set probe_file $value}
    -netlist {lappend netlists $value}
    default {stop "unknown option $option"}
  }
}
lassign $argv chain_file tile_chain_file
if {$chain_file eq ""} {
  stop "usage: scan_shift_args.tcl \[-probes FILE -netlist NETLIST ...\] CHAIN_FILE \[TILE_CHAIN_FILE\]"
}
if {$probe_file ne "" && ![llength $netlists]} {
  stop "-probes needs the netlists (-netlist)"
}
set chains [read_chains $chain_file]
set tile_chains [expr {$tile_chain_file ne "" ? [read_chains $tile_chain_file] : {}}]

# Every chain flop in shift order, as {tile instance inverting}; tile is
# empty for a flop of the level itself. A tile entry's own inverting column
# covers the wire from the tile's scan output to the next stop.
set flops [dict create]
dict for {chain entries} $chains {
  set list {}
  foreach entry $entries {
    lassign $entry position instance inverting
    if {![is_tile $instance]} {
      lappend list [list {} $instance $inverting]
      continue
    }
    if {![dict exists $tile_chains $chain]} {
      stop "chain $chain passes $instance, but no tile chain $chain was given"
    }
    foreach tile_entry [dict get $tile_chains $chain] {
      lappend list [list $instance [lindex $tile_entry 1] [lindex $tile_entry 2]]
    }
    lset list end 2 [expr {[lindex $list end 2] ^ $inverting}]
  }
  dict set flops $chain $list
}

# Plusargs for the shift test
set words [list +chains=[dict size $chains]]
dict for {chain list} $flops {
  set parity 0
  set tiles {}
  foreach flop $list {
    lassign $flop tile instance inverting
    set parity [expr {$parity ^ $inverting}]
    if {$tile ne "" && $tile ni $tiles} {
      lappend tiles $tile
    }
  }
  set length [llength $list]
  lappend words +length$chain=$length +invert$chain=$parity
  puts stderr [format "chain %d: %d flops%s, %s" $chain $length \
    [expr {[llength $tiles] ? " through [llength $tiles] tiles" : ""}] [expr {$parity ? "inverting" : "not inverting"}]]
}
puts [join $words]
if {$probe_file eq ""} {
  exit 0
}

# Netlists, and the module of the bench's dut: the one that no other instantiates
set modules {}
read_netlists $netlists
set instantiated {}
foreach key [array names instance_cell] {
  if {$instance_cell($key) in $modules} {
    lappend instantiated $instance_cell($key)
  }
}
set roots {}
foreach module $modules {
  if {$module ni $instantiated} {
    lappend roots $module
  }
}
if {[llength $roots] != 1} {
  stop "the netlists hold [llength $roots] top modules ([join $roots {, }]), not one"
}
set dut [lindex $roots 0]

# One probe a flop, chain by chain. held_bit is the bit that was shifted
# into the flop's position: its output, complemented where the inversions
# on the way from scan_in and a QN output add up to one (ORDER_FLIP).
set assigns {}
set names {}
set flips {}
set first {0}
set faults 0
dict for {chain list} $flops {
  set parity 0
  set position 0
  lappend assigns "" "// chain $chain"
  foreach flop $list {
    lassign $flop tile instance inverting
    set module $dut
    set path dut
    if {$tile ne ""} {
      if {![info exists instance_cell($dut,$tile)] || $instance_cell($dut,$tile) ni $modules} {
        puts stderr "scan_shift_args: chain $chain position $position: no tile $tile in $dut"
        incr faults
        break
      }
      set module $instance_cell($dut,$tile)
      append path .[sv_name $tile]
    }
    set flip $parity
    if {![info exists instance_cell($module,$instance)]} {
      puts stderr "scan_shift_args: chain $chain position $position: no flop $instance in $module"
      incr faults
    } elseif {![info exists instance_output($module,$instance)]} {
      puts stderr "scan_shift_args: chain $chain position $position: $instance ($instance_cell($module,$instance)) has no Q or QN"
      incr faults
    } else {
      set pin $instance_output($module,$instance)
      set flip [expr {$parity ^ ($pin eq "QN")}]
      lappend assigns "assign held_bit\[[llength $names]\] = [expr {$flip ? "~" : ""}]$path.[sv_name $instance].$pin;"
    }
    lappend flips $flip
    lappend names "\"[string map {\\ \\\\ \" \\\"} [expr {$tile ne "" ? "$tile." : ""}]$instance]\""
    set parity [expr {$parity ^ $inverting}]
    incr position
    if {$faults >= 20} {
      stop "$faults faults, more not shown"
    }
  }
  lappend first [llength $names]
}
if {$faults} {
  stop "$faults chain flops not found in the netlists"
}

set channel [open $probe_file.part w]
puts $channel "// Scan order probes of $chain_file, written by scripts/scan_shift_args.tcl"
puts $channel "localparam int ORDER_FLOPS = [llength $names];"
puts $channel "localparam int ORDER_FIRST \[[llength $first]\] = '{[join $first {, }]};"
puts $channel "localparam string ORDER_NAME \[ORDER_FLOPS\] = '{\n  [join $names ",\n  "]\n};"
set rows {}
for {set index 0} {$index < [llength $flips]} {incr index 64} {
  lappend rows [join [lrange $flips $index [expr {$index + 63}]] {, }]
}
puts $channel "localparam bit ORDER_FLIP \[ORDER_FLOPS\] = '{\n  [join $rows ",\n  "]\n};"
puts $channel "wire \[ORDER_FLOPS-1:0\] held_bit;"
puts $channel [join $assigns \n]
close $channel
file rename -force $probe_file.part $probe_file
puts stderr "scan order: [llength $names] probes in $probe_file"
