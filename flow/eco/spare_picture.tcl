# Picture of the ECO'd grade top with the nets that the ECO routed and the
# spare cells that it uses highlighted. Highlights are drawn only with the GUI
# loaded (openroad -gui, which runs offscreen).

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of the change list, and the spares in use
set nets [dict create]
set file [open $::env(CHANGES)]
foreach line [split [read $file] \n] {
  if {[regexp {^connect \S+ (\S+) \(was} $line -> net] || [regexp {^net (\S+) from} $line -> net]} {
    dict set nets $net 1
  }
}
close $file
foreach name [dict keys $nets] {
  if {[$block findNet $name] eq "NULL"} {
    error "picture: no net $name"
  }
  gui::highlight_net $name 1
}

set file [open $::env(USED_CELLS)]
set marked 0
foreach name [split [string trim [read $file]] \n] {
  if {[$block findInst $name] eq "NULL"} {
    error "picture: no cell $name"
  }
  gui::highlight_inst $name 0
  incr marked
}
close $file
puts "picture: [dict size $nets] nets and $marked cells marked"

set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
save_image -area [list 0 0 $width [expr {double([$die dy]) / $dbu}]] -resolution [expr {$width / $::env(PIXELS)}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
