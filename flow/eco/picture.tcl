# Picture of the column of the ECO'd top, with the cells that the ECO added
# highlighted. Highlights are drawn only with the GUI loaded (openroad -gui,
# which runs offscreen).

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(ADDED_CELLS)]
set marked 0
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name"
  }
  gui::highlight_inst $name 0
  incr marked
}
close $file
puts "picture: $marked cells marked"

# The column lies between the reorder SRAMs' outer edges.
set left ""
set right ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_sram* [$inst getName]]} {
    set box [$inst getBBox]
    if {$left eq "" || [$box xMin] < $left} {
      set left [$box xMin]
    }
    if {$right eq "" || [$box xMax] > $right} {
      set right [$box xMax]
    }
  }
}
set die [$block getDieArea]
set area [list [expr {double($left) / $dbu - 5}] 0 [expr {double($right) / $dbu + 5}] [expr {double([$die yMax]) / $dbu}]]
set width [expr {[lindex $area 2] - [lindex $area 0]}]

save_image -area $area -resolution [expr {$width / $::env(PIXELS)}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
