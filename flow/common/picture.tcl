# Layout picture of a stage's DEF, drawn by OpenROAD

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The die spans the picture's width in PIXELS. The cells show only above
# about 3.5 pixels a micron, so the top needs some 2,400 pixels.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

# cells and macros only: nets and instance pins would hide them
save_image -resolution [expr {$width / $::env(PIXELS)}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
