# Synthesis of one level at the slow corner, run by tools/tools.mk

set level $::env(LEVEL)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow-corner cells in every flavour, macros last
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach macro $::env(MACRO_LIBS) {
  read_liberty $macro
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}

# Flops are kept to those with a scan twin (DFFHQNx1-3 and SDFHx1-3), because
# scan flops are swapped in after the floorplan. Latches, scan flops and clock
# gates come only from the RTL's own wrappers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written, so that equivalence and the RTL check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set rtl_args [list -top $level]
foreach module $::env(BLACK_BOXES) {
  lappend rtl_args -blackbox $module
}
foreach parameter $::env(RTL_PARAMETERS) {
  lappend rtl_args -parameter $parameter
}
read_rtl {*}$rtl_args {*}$::env(RTL_FILES)

# The units that the level's own module instantiates stay as modules, so that
# cells can be counted and placed by unit.
set units {}
set file [open $::env(TOP_RTL)]
set top_text [read $file]
close $file
regsub -all {//[^\n]*} $top_text {} top_text
set instance {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*u_\w+\s*\(}
foreach {match module} [regexp -all -inline $instance $top_text] {
  if {$module ni $units && $module ni $::env(BLACK_BOXES)} {
    lappend units $module
  }
}
if {[llength $units]} {
  set_keep_hierarchy -in_place {*}$units
}
puts "units kept: $units"

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_check_types > $out/design_rules.rpt
report_self_check > $out/self_check.rpt

write_netlist -flat -paths $out/$level.v
write_register_record -flat $out/registers.tsv
write_hints $out/hints
