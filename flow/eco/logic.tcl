# ECO, logic: the changed registers' fan-in cones of the patched netlist taken
# into the routed top of release 1.1, and the gates left idle swept

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/eco/eco.tcl

set ::clock_tree_built 1
load_checkpoint
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $stage_dir/reports
file mkdir $report_dir

# Fill comes out here and goes back in at the finish.
remove_fillers

read_flat_netlist $::env(ECO_NETLIST)

# Base cells by their plain names. Registers and macros are matched by name
# without synthesis's suffix, and the array then holds them under the patched
# netlist's names.
array set base_inst {}
array set base_register {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  set base_inst($name) $inst
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    set base_register([register_key $name]) $inst
  }
}
array set patched_register {}
foreach cell [array names eco_cell_master] {
  if {[cone_boundary $eco_cell_master($cell)]} {
    set patched_register([register_key $cell]) $cell
    if {[info exists base_register([register_key $cell])]} {
      set base_inst($cell) $base_register([register_key $cell])
    }
  }
}

# Registers and macros of the patched netlist that the base lacks. Every
# register of the base must still be there: the patch only adds.
set new_registers [dict create]
foreach cell [array names eco_cell_master] {
  if {[cone_boundary $eco_cell_master($cell)] && ![info exists base_register([register_key $cell])]} {
    dict set new_registers $cell 1
  }
}
set lost 0
foreach key [array names base_register] {
  if {![info exists patched_register($key)]} {
    puts "eco: base register $key is not in the patched netlist"
    incr lost
  }
}
if {$lost} {
  error "eco: $lost registers of the base are gone from the patched netlist"
}

# Changed inputs: a register's or macro's input whose cone reaches a new
# register. The base's other cones are taken as they are, which the
# equivalence check of the result against the patched netlist confirms.
set roots {}
foreach cell [lsort [array names eco_cell_master]] {
  if {![cone_boundary $eco_cell_master($cell)]} {
    continue
  }
  set master_db [$db findMaster $eco_cell_master($cell)]
  foreach {pin net} $eco_cell_pins($cell) {
    set mterm [$master_db findMTerm $pin]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
      continue
    }
    if {[dict exists $new_registers $cell] || [reads_new $net $new_registers]} {
      lappend roots [list $cell $pin $net]
    }
  }
}
dict for {port direction} $eco_ports {
  if {$direction eq "output" && [reads_new $port $new_registers]} {
    error "eco: output $port changes, which this script does not handle"
  }
}
puts "eco: [dict size $new_registers] new registers, [llength $roots] changed register inputs"

set cone [dict create]
foreach root $roots {
  collect_cone [lindex $root 2] cone
}
puts "eco: [dict size $cone] gates in the changed cones"

# new registers as scan flops, as the base's were swapped after its floorplan
set enable_copies [buffered_copies [$block findNet $scan_enable]]
foreach cell [lsort [dict keys $new_registers]] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $eco_cell_master($cell) -> size flavour]} {
    error "eco: new register $cell is a $eco_cell_master($cell)"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [db_name $cell]]
  set base_inst($cell) $inst
}

# Nets: those that the cones drive are new; a cone's inputs join the base's
# nets, or a buffered copy of them near the cone's register.
array set eco_net {}
proc eco_net_for {name anchor_x anchor_y} {
  global eco_net base_inst block eco_net_driver cone
  if {[info exists eco_net($name)]} {
    return $eco_net($name)
  }
  if {![info exists eco_net_driver($name)]} {
    error "eco: net $name has no driver in the patched netlist"
  }
  set driver $eco_net_driver($name)
  if {$driver eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [db_name $name]]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no port $name in the base"
    }
    return [nearest_copy [buffered_copies [$bterm getNet]] $anchor_x $anchor_y]
  }
  lassign $driver cell pin
  if {[dict exists $cone $cell]} {
    set net [odb::dbNet_create $block [db_name eco_$name]]
    set eco_net($name) $net
    return $net
  }
  if {![info exists base_inst($cell)]} {
    error "eco: net $name comes from $cell, which is neither in the base nor in a cone"
  }
  set inst $base_inst($cell)
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [db_name eco_$name]]
    $iterm connect $net
    set eco_net($name) $net
    return $net
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return [$iterm getNet]
  }
  return [nearest_copy [buffered_copies [$iterm getNet]] $anchor_x $anchor_y]
}

# Registers and ports that a root's cone reads, with the fanout of each net
# that it reads them by
proc cone_sources {root} {
  global eco_cell_pins eco_net_driver eco_net_loads
  lassign $root cell pin net
  set inside [dict create]
  collect_cone $net inside
  set sources [dict create]
  set nets [list $net]
  foreach gate [dict keys $inside] {
    foreach {gate_pin gate_net} $eco_cell_pins($gate) {
      lappend nets $gate_net
    }
  }
  foreach leaf $nets {
    if {![info exists eco_net_driver($leaf)] || $eco_net_driver($leaf) eq "port"} {
      continue
    }
    set source [lindex $eco_net_driver($leaf) 0]
    if {![dict exists $inside $source]} {
      dict set sources $source [expr {[llength $eco_net_loads($leaf)] / 2}]
    }
  }
  return $sources
}

# Anchors
# A changed register of the base anchors its cone. A new register stands by
# the base registers that its cone reads, leaving out nets of wide fanout such
# as resets, or else by the register that reads it.
set anchors [dict create]
set sources_of [dict create]
foreach root $roots {
  dict set sources_of [lindex $root 0] [cone_sources $root]
}
foreach root $roots {
  set cell [lindex $root 0]
  set inst $base_inst($cell)
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    dict set anchors $cell [instance_centre $inst]
    continue
  }
  set x 0
  set y 0
  set count 0
  dict for {source fanout} [dict get $sources_of $cell] {
    if {$fanout > 16 || ![info exists base_inst($source)]} {
      continue
    }
    set source_inst $base_inst($source)
    if {[$source_inst getPlacementStatus] in {NONE UNPLACED} || [[$source_inst getMaster] isBlock]} {
      continue
    }
    lassign [instance_centre $source_inst] source_x source_y
    incr x $source_x
    incr y $source_y
    incr count
  }
  if {$count} {
    dict set anchors $cell [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach root $roots {
    set cell [lindex $root 0]
    if {[dict exists $anchors $cell]} {
      continue
    }
    foreach reader $roots {
      set reader_cell [lindex $reader 0]
      if {[dict exists $anchors $reader_cell] && [dict exists [dict get $sources_of $reader_cell] $cell]} {
        dict set anchors $cell [dict get $anchors $reader_cell]
        break
      }
    }
  }
}
foreach root $roots {
  if {![dict exists $anchors [lindex $root 0]]} {
    error "eco: no place found for [lindex $root 0]"
  }
}

# Synthesis inverts each register's QN again where the logic wants Q. Where
# the base already has such an inverter on the register, its output (or a
# buffered copy of it) stands in for the cone's own.
set reused 0
set reused_gates [dict create]
foreach root $roots {
  lassign [dict get $anchors [lindex $root 0]] anchor_x anchor_y
  set inside [dict create]
  collect_cone [lindex $root 2] inside
  foreach gate [lsort [dict keys $inside]] {
    if {![string match INVx* $eco_cell_master($gate)]} {
      continue
    }
    array unset gate_pin
    array set gate_pin $eco_cell_pins($gate)
    if {[info exists eco_net($gate_pin(Y))] || ![info exists eco_net_driver($gate_pin(A))]} {
      continue
    }
    set source [lindex $eco_net_driver($gate_pin(A)) 0]
    if {$source eq "port" || [dict exists $cone $source] || [dict exists $new_registers $source]} {
      continue
    }
    set inverted {}
    foreach copy [buffered_copies [[$base_inst($source) findITerm [lindex $eco_net_driver($gate_pin(A)) 1]] getNet]] {
      foreach iterm [[lindex $copy 0] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend inverted {*}[buffered_copies $output]
          }
        }
      }
    }
    if {[llength $inverted]} {
      set eco_net($gate_pin(Y)) [nearest_copy $inverted $anchor_x $anchor_y]
      dict set reused_gates $gate 1
      incr reused
    }
  }
}
puts "eco: $reused inverters of the base reused"

# gates of the cones, each under the name eco_<its netlist name>
set created 0
set stale_nets {}
set cell_anchor [dict create]
foreach root $roots {
  lassign [dict get $anchors [lindex $root 0]] anchor_x anchor_y
  dict set cell_anchor [lindex $root 0] [list $anchor_x $anchor_y]
  set inside [dict create]
  collect_cone [lindex $root 2] inside
  foreach gate [lsort [dict keys $inside]] {
    if {[info exists base_inst(eco_$gate)] || [dict exists $reused_gates $gate]} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $eco_cell_master($gate)] [db_name eco_$gate]]
    set base_inst(eco_$gate) $inst
    dict set cell_anchor eco_$gate [list $anchor_x $anchor_y]
    incr created
    foreach {pin net} $eco_cell_pins($gate) {
      [$inst findITerm $pin] connect [eco_net_for $net $anchor_x $anchor_y]
    }
  }

  # the register's input moves to the new cone
  lassign $root cell pin net
  set iterm [$base_inst($cell) findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend stale_nets $old
  }
  $iterm connect [eco_net_for $net $anchor_x $anchor_y]
}
if {$created + $reused != [dict size $cone]} {
  error "eco: $created gates made and $reused reused for a cone of [dict size $cone]"
}

# outputs of the new registers, and their scan pins until they are stitched
foreach cell [lsort [dict keys $new_registers]] {
  set inst $base_inst($cell)
  foreach {pin net} $eco_cell_pins($cell) {
    if {$pin eq "QN"} {
      set output [eco_net_for $net 0 0]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
    }
  }
  [$inst findITerm SE] connect [nearest_copy $enable_copies {*}[dict get $anchors $cell]]
}

# start places of the new cells, for the placement step
set places [open $stage_dir/anchors.txt w]
dict for {cell place} $cell_anchor {
  puts $places "$cell $place"
}
close $places

# the clock of each new register, for the placement step
set clocks [open $stage_dir/new_registers.txt w]
foreach cell [lsort [dict keys $new_registers]] {
  set clock ""
  foreach {pin net} $eco_cell_pins($cell) {
    if {$pin eq "CLK"} {
      set clock $net
    }
  }
  if {![dict exists $eco_ports $clock]} {
    error "eco: new register $cell is clocked by $clock, not by a clock port"
  }
  puts $clocks "$cell $clock"
}
close $clocks

# gates that fed only the old inputs
set removed [sweep_dead_logic $stale_nets]
puts "eco: [llength $removed] gates removed"

# what changed, for the run record and the frozen check's exceptions
set changes [open $report_dir/changes.rpt w]
puts $changes "# cells that the ECO's logic step added and removed"
foreach cell [lsort [dict keys $new_registers]] {
  puts $changes "added register $cell [[$base_inst($cell) getMaster] getName]"
}
foreach gate [lsort [dict keys $cone]] {
  if {![dict exists $reused_gates $gate]} {
    puts $changes "added gate eco_$gate $eco_cell_master($gate)"
  }
}
foreach root $roots {
  puts $changes "changed input [lindex $root 0]/[lindex $root 1]"
}
foreach name [lsort $removed] {
  puts $changes "removed $name"
}
close $changes
puts "eco: [dict size $new_registers] registers and $created gates added, $reused inverters reused,\
  [llength $roots] inputs moved, [llength $removed] cells removed"

save_checkpoint
