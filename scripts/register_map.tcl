# Pairs of register instance names that two syntheses of the same registers
# gave differently. The ECO's layout keeps the base's names, while the
# equivalence check takes its hints from the patched RTL's synthesis, so the
# check's copy of the layout netlist is renamed by this list. Registers are
# matched by their RTL name, the first column of each synthesis's register
# record.
# A metal-only ECO puts new registers on spare flops, which keep their own
# names: the optional table pairs each such flop with its RTL register, and
# every register that the patched RTL adds must be in it.
# usage: tclsh scripts/register_map.tcl BASE_RECORD PATCHED_RECORD [SPARE_TABLE] > MAP

lassign $argv base_record patched_record spare_table

proc read_record {path} {
  set names [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 3} {
      error "register_map: $path: no instance in line: $line"
    }
    dict set names [lindex $fields 0] [lindex $fields 2]
  }
  close $file
  if {![dict size $names]} {
    error "register_map: $path holds no register"
  }
  return $names
}

set base [read_record $base_record]
set patched [read_record $patched_record]
set pairs 0
dict for {register instance} $base {
  if {[dict exists $patched $register] && [dict get $patched $register] ne $instance} {
    puts "$instance [dict get $patched $register]"
    incr pairs
  }
}
puts stderr "register_map: $pairs of [dict size $base] registers renamed"

if {$spare_table ne ""} {
  set paired [dict create]
  set file [open $spare_table]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line flop register
    if {![dict exists $patched $register]} {
      error "register_map: $spare_table: $register is not a register of the patched RTL"
    }
    puts "$flop [dict get $patched $register]"
    dict set paired $register $flop
  }
  close $file
  dict for {register instance} $patched {
    if {![dict exists $base $register] && ![dict exists $paired $register]} {
      error "register_map: new register $register has no spare flop in $spare_table"
    }
  }
  puts stderr "register_map: [dict size $paired] spare flops paired"
}
