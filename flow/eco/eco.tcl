# Procedures of the functional ECO on the routed top: reading the patched
# netlist, taking its changed registers' fan-in cones into the database, and
# sweeping the gates that no longer drive anything

# Names as the database keeps them: brackets of an escaped Verilog name are
# escaped once more.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# A register's name without the suffix that synthesis gives its flop's kind
# (u_regs.ack_q$_SDFF_PP0_), which can differ between two runs.
proc register_key {name} {
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} name
  return $name
}

proc verilog_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# The flat netlist that synthesis writes: one module, cells with named pin
# connections, no assignments or constants. Fills the arrays cell_master,
# cell_pins (pin net ...), net_driver (cell pin, or "port") and net_loads
# (cell pin ...), and the list of ports.
proc read_flat_netlist {path} {
  upvar #0 eco_cell_master cell_master eco_cell_pins cell_pins
  upvar #0 eco_net_driver net_driver eco_net_loads net_loads eco_ports ports
  array unset cell_master
  array unset cell_pins
  array unset net_driver
  array unset net_loads
  set ports [dict create]

  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text

  foreach {match direction range names} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);} $text] {
    foreach name [split $names ,] {
      set name [verilog_name $name]
      if {$range ne ""} {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      } else {
        dict set ports $name $direction
      }
    }
  }
  dict for {port direction} $ports {
    if {$direction eq "input"} {
      set net_driver($port) port
    }
  }

  set db [ord::get_db]
  set cells 0
  set pattern {\n\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\(((?:\s*\.\w+\((?:\\\S+\s|[^()]*)\)\s*,?)*)\s*\);}
  foreach {match master name body} [regexp -all -inline $pattern $text] {
    if {$master in {module input output wire}} {
      continue
    }
    set name [verilog_name $name]
    set master_db [$db findMaster $master]
    if {$master_db eq "NULL"} {
      error "read_flat_netlist: no master $master for $name"
    }
    set cell_master($name) $master
    set pins {}
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)} $body] {
      set net [string trim $net]
      if {[string index $net 0] eq "\{"} {
        # a bus pin of a macro, most significant bit first
        set bits [split [string trim $net "\{\} "] ,]
        set bit [llength $bits]
        foreach part $bits {
          incr bit -1
          lappend connections "$pin\[$bit\]" [verilog_name $part]
        }
      } else {
        lappend connections $pin [verilog_name $net]
      }
    }
    foreach {pin net} $connections {
      if {$net eq ""} {
        continue
      }
      lappend pins $pin $net
      set mterm [$master_db findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "read_flat_netlist: $master has no pin $pin"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        set net_driver($net) [list $name $pin]
      } else {
        lappend net_loads($net) $name $pin
      }
    }
    set cell_pins($name) $pins
    incr cells
  }
  puts "eco: read $path, $cells cells, [dict size $ports] port bits"
  return $cells
}

# A cell of the netlist that ends a cone: a flop, latch, clock gate or macro.
proc cone_boundary {master} {
  set master_db [[ord::get_db] findMaster $master]
  return [expr {[$master_db isSequential] || [$master_db isBlock]}]
}

# 1 where the net's value comes through combinational logic from one of the
# cells in the dict new_cells, memoised in the global array eco_reads_new.
proc reads_new {net new_cells} {
  upvar #0 eco_net_driver net_driver eco_cell_master cell_master eco_cell_pins cell_pins
  upvar #0 eco_reads_new memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set memo($net) 0
  if {![info exists net_driver($net)] || $net_driver($net) eq "port"} {
    return 0
  }
  set cell [lindex $net_driver($net) 0]
  if {[dict exists $new_cells $cell]} {
    set memo($net) 1
    return 1
  }
  if {[cone_boundary $cell_master($cell)]} {
    return 0
  }
  set master_db [[ord::get_db] findMaster $cell_master($cell)]
  foreach {pin input} $cell_pins($cell) {
    if {[[$master_db findMTerm $pin] getIoType] eq "INPUT" && [reads_new $input $new_cells]} {
      set memo($net) 1
      return 1
    }
  }
  return 0
}

# The combinational cells behind a net, up to flops, macros and ports, added
# to the dict that cone_var names.
proc collect_cone {net cone_var} {
  upvar #0 eco_net_driver net_driver eco_cell_master cell_master eco_cell_pins cell_pins
  upvar 1 $cone_var cone
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![info exists net_driver($net)] || $net_driver($net) eq "port"} {
      continue
    }
    set cell [lindex $net_driver($net) 0]
    if {[dict exists $cone $cell] || [cone_boundary $cell_master($cell)]} {
      continue
    }
    dict set cone $cell 1
    set master_db [[ord::get_db] findMaster $cell_master($cell)]
    foreach {pin input} $cell_pins($cell) {
      if {[[$master_db findMTerm $pin] getIoType] eq "INPUT"} {
        lappend stack $input
      }
    }
  }
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net of the database and every net that buffers repeat from it, with the
# place of each net's driver. Port nets that the flow keeps (do-not-touch)
# stay out, since logic hangs on their buffers instead.
proc buffered_copies {net} {
  set copies {}
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    if {![$current isDoNotTouch] && [$current getSigType] ne "CLOCK"} {
      set driver [iterm_driver $current]
      if {$driver ne ""} {
        lappend copies [list $current {*}[instance_centre [$driver getInst]]]
      } elseif {[llength [$current getBTerms]]} {
        set box [[lindex [$current getBTerms] 0] getBBox]
        lappend copies [list $current [$box xMin] [$box yMin]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend stack $output
        }
      }
    }
  }
  return $copies
}

proc nearest_copy {copies x y} {
  set best ""
  set best_distance 0
  foreach copy $copies {
    lassign $copy net copy_x copy_y
    set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Removes the combinational cells that drive nothing, starting from the given
# nets and going back along their inputs. Clock-tree cells, flops and macros
# stay. Returns the names of the removed cells.
proc sweep_dead_logic {nets} {
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set removed {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    set driver [iterm_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$net getSigType] eq "CLOCK"} {
      continue
    }

    # a cell with two outputs goes only when neither drives anything
    set outputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
        lappend outputs $output
        if {[llength [$output getBTerms]]} {
          set used 1
        }
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    lappend removed [plain_name [$inst getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
  }
  return $removed
}
