# Loading and saving a stage's checkpoint

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)

proc load_netlist {} {
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  read_constraints $::env(SDC_FILE)
}

proc load_checkpoint {} {
  read_db $::env(INPUT_DB)
  read_constraints $::env(SDC_FILE)
}

# The .odb is written last: make takes it as the sign that the stage is whole.
proc save_checkpoint {} {
  set base $::env(STAGE_DIR)/$::env(LEVEL)
  write_def $base.def
  write_db $base.odb
}

# Tool-specific additions to a stage, if the tool setup provides them
proc hook {name} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
    uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
  }
}
