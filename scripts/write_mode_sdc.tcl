# One sign-off mode's constraints for the hand-off, resolved on the finished layout

source $::env(FLOW_DIR)/common/checkpoint.tcl

# Port delays count from the register nearest the mean clock arrival, which
# the sign-off helper picks only on a built tree. The mode is read as sign-off
# reads it, with the tree marked built and the clocks propagated, so the file
# that we write names that register and needs no helper.
set ::clock_tree_built 1
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
foreach file $::env(MODE_SDC) {
  read_constraints $file
}
set_propagated_clock [all_clocks]

# write_sdc names the slow library in set_driving_cell, which a session at
# another corner does not hold. We drop the library, so that the cell is taken
# from whichever corner is loaded, as in the project's own SDC.
set output $::env(OUTPUT)
write_sdc -no_timestamp $output
set stream [open $output r]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set stream [open $output w]
puts -nonewline $stream $text
close $stream
