# Cell count and area by unit of a flat netlist whose instance names carry
# their unit's path (u_name, under any generate blocks). Cells outside every
# unit count for the level itself.
# usage: tclsh scripts/cell_count.tcl NETLIST LEF...

set lefs [lassign $argv netlist]

# cell sizes from LEF
set size [dict create]
foreach lef $lefs {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set size $macro [expr {$width * $height}]
    }
  }
  close $channel
}

# instances
set channel [open $netlist]
set text [read $channel]
close $channel
regexp {module\s+(\w+)} $text -> level

set units [dict create]
set flavours [dict create R 0 L 0 SL 0]
set total 0
set total_area 0.0
foreach {match master name} [regexp -all -inline -line {^\s*(\w+)\s+(\S+)\s*\(} $text] {
  if {$master in {module input output wire assign}} {
    continue
  }
  set name [string trimleft $name \\]
  set unit "($level)"
  set path {}
  foreach part [split $name .] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [join $path .]
      break
    }
  }
  set area [expr {[dict exists $size $master] ? [dict get $size $master] : 0.0}]
  dict update units $unit entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
  incr total
  set total_area [expr {$total_area + $area}]
}

puts [format "%-32s %8s %10s %6s" unit cells area_um2 share]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count area
  puts [format "%-32s %8d %10.1f %5.1f%%" $unit $count $area [expr {100.0 * $area / max($total_area, 1e-9)}]]
}
puts [format "%-32s %8d %10.1f" total $total $total_area]
puts ""
dict for {flavour count} $flavours {
  puts [format "%-4s cells %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
