# Timing exceptions that reach the operand file, read from the tile's SDC files
# on its netlist

set opfile_unit u_opfile

proc stop {text} {
  puts "check_opfile_exceptions: $text"
  puts "check_opfile_exceptions: FAIL"
  exit 1
}

foreach name {PLATFORM_DIR NETLIST SDC_FILES} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(NETLIST) $::env(SDC_FILES)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# slow corner, all three flavours
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}
if {[catch {
  read_verilog $::env(NETLIST)
  link_design dsu_tile
} message]} {
  stop $message
}

# The operand file and every pin on a path through it: its own pins, their
# fan-in back to the start points and their fan-out on to the end points.
set opfile_cells [get_cells -quiet "$opfile_unit.*"]
if {![llength $opfile_cells]} {
  stop "no cell of $opfile_unit in $::env(NETLIST); the unit paths are lost"
}
set opfile_pins [get_pins -of_objects $opfile_cells]
set on_paths [dict create]
foreach pin [concat $opfile_pins [get_fanin -flat -to $opfile_pins] [get_fanout -flat -from $opfile_pins]] {
  dict set on_paths [get_full_name $pin] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
puts [format "%d cells of %s, %d pins on paths through them" [llength $opfile_cells] $opfile_unit [dict size $on_paths]]

proc in_opfile {name} {
  return [string match "$::opfile_unit.*" $name]
}

# Whether an SDC object lies on a path through the operand file. A register's
# clock pin counts with its outputs, so that -from the clock pin is caught.
proc on_opfile_path {object} {
  set name [get_full_name $object]
  switch [sta::object_type $object] {
    Pin {
      if {[dict exists $::on_paths $name]} {
        return 1
      }
      set cell [get_full_name [$object instance]]
      if {[dict exists $::registers $cell]} {
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
          if {[dict exists $::on_paths [get_full_name $pin]]} {
            return 1
          }
        }
      }
      return 0
    }
    Port {
      return [dict exists $::on_paths $name]
    }
    Instance {
      foreach pin [get_pins -of_objects $object] {
        if {[dict exists $::on_paths [get_full_name $pin]]} {
          return 1
        }
      }
      return 0
    }
    Net {
      foreach pin [get_pins -quiet -of_objects $object] {
        if {[dict exists $::on_paths [get_full_name $pin]]} {
          return 1
        }
      }
      return 0
    }
    Clock {
      foreach cell [all_registers -cells -clock $name] {
        if {[in_opfile [get_full_name $cell]]} {
          return 1
        }
      }
      return 0
    }
  }
  return 0
}

# The objects that an SDC argument names: object handles as they are, and
# plain names looked up as pins, cells, ports, nets and clocks.
proc objects_of {argument} {
  set objects {}
  foreach word $argument {
    if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]} {
      lappend objects $word
      continue
    }
    foreach lookup {get_pins get_cells get_ports get_nets get_clocks} {
      lappend objects {*}[$lookup -quiet $word]
    }
  }
  return $objects
}

# Each exception command is recorded with its arguments as it runs.
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set place_commands {set_disable_timing set_case_analysis}
proc record_exception {command_line operation} {
  lappend ::exceptions [list $::sdc_file [lindex $command_line 0] [lrange $command_line 1 end]]
}
foreach command [concat $path_commands $place_commands] {
  trace add execution $command enter record_exception
}

set path_options {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
set faults 0
foreach sdc_file $::env(SDC_FILES) {
  set exceptions {}
  if {[catch {read_sdc $sdc_file} message]} {
    stop "$sdc_file: $message"
  }

  # A path exception reaches the operand file when each of its -from,
  # -through and -to lists holds something on a path through it, and one
  # with no list at all reaches every path. Case analysis and disabled arcs
  # count where they sit.
  set touching {}
  foreach exception $exceptions {
    lassign $exception file command arguments
    if {$command in $path_commands} {
      set lists 0
      set reached 0
      set first ""
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        if {[lindex $arguments $index] ni $path_options} {
          continue
        }
        incr index
        incr lists
        set argument [lindex $arguments $index]
        set hit ""
        foreach object [objects_of $argument] {
          if {[on_opfile_path $object]} {
            set hit [get_full_name $object]
            break
          }
        }
        if {$hit eq "" && [string match "*$opfile_unit*" $argument]} {
          set hit $argument
        }
        if {$hit ne ""} {
          incr reached
          if {$first eq ""} {
            set first $hit
          }
        }
      }
      if {$lists == 0} {
        lappend touching "$command on every path"
      } elseif {$reached == $lists} {
        lappend touching "$command on $first"
      }
    } else {
      foreach argument $arguments {
        if {[string match -* $argument] || [string is double -strict $argument]} {
          continue
        }
        set names [lmap object [objects_of $argument] {get_full_name $object}]
        if {![llength $names]} {
          set names [list $argument]
        }
        foreach name $names {
          if {[in_opfile $name]} {
            lappend touching "$command on $name"
            break
          }
        }
      }
    }
  }

  set passed [expr {![llength $touching]}]
  if {!$passed} {
    incr faults
  }
  set text [format "%d of %d exceptions reach %s" [llength $touching] [llength $exceptions] $opfile_unit]
  if {!$passed} {
    append text ", first: [lindex $touching 0]"
  }
  puts [format "%s opfile_exceptions %s  %s" [file tail $sdc_file] [expr {$passed ? "PASS" : "FAIL"}] $text]
  foreach line [lrange $touching 1 end] {
    puts "  $line"
  }
}
exit [expr {$faults > 0}]
