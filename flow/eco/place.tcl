# ECO, placement: the new cells beside the logic that they connect to, with
# every cell of the base held in place; the new flops' clocks, scan enables
# and scan links

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/scan.tcl
source $::env(FLOW_DIR)/eco/eco.tcl

set ::clock_tree_built 1
load_checkpoint
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new_cells {}
set new_ids [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
    dict set new_ids [$inst getId] 1
  }
}
puts "eco: [llength $new_cells] new cells to place"

# Start places
# Each new cell starts at its cone's register: a changed register of the base,
# or for a new register the base registers that its cone reads (the credit
# counters for a tile's busy flop) or the register that reads it (the read
# data for a synchronizer). The legaliser then takes each to the nearest free
# site.
set file [open [file dirname $::env(INPUT_DB)]/anchors.txt]
set anchor [dict create]
foreach line [split [string trim [read $file]] \n] {
  dict set anchor [lindex $line 0] [lrange $line 1 2]
}
close $file
set position [dict create]
foreach inst $new_cells {
  set name [plain_name [$inst getName]]
  if {![dict exists $anchor $name]} {
    error "eco: no start place for $name"
  }
  lassign [dict get $anchor $name] x y
  dict set position [$inst getId] [list $x $y]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalisation moves only the new cells: the base's are locked meanwhile.
proc hold_base {new_ids} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_ids [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc release_base {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set held [hold_base $new_ids]
detailed_placement
release_base $held
check_placement -verbose

set moves [open $stage_dir/reports/placement.rpt w]
foreach inst $new_cells {
  lassign [dict get $position [$inst getId]] x y
  lassign [instance_centre $inst] final_x final_y
  puts $moves [format "%-50s %-24s %8.2f %8.2f  moved %6.2f um" [plain_name [$inst getName]] \
    [[$inst getMaster] getName] [expr {double($final_x) / $dbu}] [expr {double($final_y) / $dbu}] \
    [expr {(abs($final_x - $x) + abs($final_y - $y)) / double($dbu)}]]
}
close $moves

# Clock domains of the base's leaves: each clock net that reaches flops is
# traced up through the tree's buffers to its port. A leaf behind a clock gate
# is left out, since the new flops are on the free-running clock.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [iterm_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $cell]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}
set leaves {}
set leaf_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [dict exists $new_ids [$inst getId]]} {
    continue
  }
  if {![dict exists $leaf_root [$clock_net getId]]} {
    dict set leaf_root [$clock_net getId] [clock_root $clock_net]
  }
  set root [dict get $leaf_root [$clock_net getId]]
  if {$root ne ""} {
    lappend leaves [list $root $clock_net {*}[instance_centre $inst]]
  }
}

# Each new flop joins the leaf of the nearest base flop on its clock.
set file [open [file dirname $::env(INPUT_DB)]/new_registers.txt]
set new_clocks [dict create]
foreach line [split [string trim [read $file]] \n] {
  dict set new_clocks [lindex $line 0] [lindex $line 1]
}
close $file
set new_flops {}
dict for {name clock} $new_clocks {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no new flop $name"
  }
  lassign [instance_centre $inst] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf root net leaf_x leaf_y
    if {$root ne $clock} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $clock for $name"
  }
  [$inst findITerm CLK] connect $best
  puts "eco: $name on clock leaf [$best getName]"
  lappend new_flops [list $inst $clock]
}

# scan enable from the nearest buffer of its tree
set enable_copies [buffered_copies [$block findNet $scan_enable]]
foreach flop $new_flops {
  set inst [lindex $flop 0]
  set iterm [$inst findITerm SE]
  $iterm disconnect
  $iterm connect [nearest_copy $enable_copies {*}[instance_centre $inst]]
}

# Scan links
# The chains are walked from their inputs. The new flops of a clock go into
# the chain of that clock, ahead of the base flop of that chain nearest to
# them, in a snake over their places, so that no chain's end changes.
set chain_of [dict create]
for {set chain 0} {$chain <= $scan_chain_count} {incr chain} {
  set stops [chain_stops [[$block findBTerm "scan_in\[$chain\]"] getNet] 0 0]
  while {[llength $stops] == 1} {
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      break
    }
    set inst [$stop getInst]
    if {$kind eq "tile"} {
      set stops [chain_stops [[$inst findITerm "scan_out\[$chain\]"] getNet] 0 0]
      continue
    }
    dict set chain_of [$inst getId] $chain
    set stops [chain_stops [[$inst findITerm QN] getNet] 1 0]
  }
}
set band [expr {round($scan_band_height * $dbu)}]
foreach clock {clk cfg_clk} {
  set items {}
  foreach flop $new_flops {
    if {[lindex $flop 1] eq $clock} {
      lappend items [list [lindex $flop 0] {*}[instance_centre [lindex $flop 0]]]
    }
  }
  if {![llength $items]} {
    continue
  }
  set order {}
  foreach item [snake $items $band] {
    lappend order [lindex $item 0]
  }
  if {[string match $synchronizer_first_stage [plain_name [[lindex $order end] getName]]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # the base flop of the clock's chains nearest the new flops' middle
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![dict exists $chain_of [$inst getId]] || [dict exists $new_ids [$inst getId]]} {
      continue
    }
    set chain [dict get $chain_of [$inst getId]]
    if {($clock eq $scan_register_clock) != ($chain == $scan_chain_count)} {
      continue
    }
    lassign [instance_centre $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chain for the new $clock flops"
  }

  # ... -> link -> new flops in order -> the chosen flop's SI
  set si [$best findITerm SI]
  set link [$si getNet]
  $si disconnect
  foreach inst $order {
    set new_si [$inst findITerm SI]
    $new_si disconnect
    $new_si connect $link
    set link [[$inst findITerm QN] getNet]
  }
  $si connect $link
  puts "eco: [llength $order] $clock flops on chain [dict get $chain_of [$best getId]], ahead of [plain_name [$best getName]]"
}

write_top_chains $stage_dir/scan_chains.txt $scan_chain_count
check_placement -verbose
save_checkpoint
