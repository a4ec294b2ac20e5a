# ECO, spare logic: SINGLE_ISSUE mapped onto the spare cells of the grade's
# routed top. Only connections change. A spare's inputs come off its group's
# tie net, and the loads of a gated net move to the gate's output.

source $::env(FLOW_DIR)/common/checkpoint.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set ::clock_tree_built 1
load_checkpoint
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set changes [open $report_dir/changes.rpt w]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Port nets keep plain brackets, and nets inside escaped names escaped ones.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# The net's driver, as cell/pin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# A net of the base, checked by its driver, so that a rebuilt base with other
# names stops the ECO here rather than at the equivalence check.
proc base_net {name driver_pattern} {
  set net [find_net $name]
  set driver [net_driver $net]
  if {![string match $driver_pattern $driver]} {
    error "eco: net $name is driven by '$driver', not $driver_pattern"
  }
  return $net
}

# The group of prefix nearest to a cell, among those not yet taken
proc nearest_group {prefix inst_name taken} {
  set x [[[find_inst $inst_name] getBBox] xCenter]
  set y [[[find_inst $inst_name] getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^(${prefix}_\\d+)_tie\$" [$inst getName] -> group] || $group in $taken} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free group $prefix near $inst_name"
  }
  return $best
}

# A spare cell, still idle: every signal input on its group's tie net
proc spare {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && ![string match *_low [[$iterm getNet] getName]]} {
      error "eco: spare $name is in use ([$mterm getName] on [[$iterm getNet] getName])"
    }
  }
  return $inst
}

# Spares and their tie nets are dont_touch, and stay so once connected.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  set old_held [$old isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  $old setDoNotTouch $old_held
  $net setDoNotTouch $net_held
  puts $::changes "connect [$inst getName]/$pin [$net getName] (was [$old getName])"
}

# A new net on a spare's output
proc drive {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  $net setSigType SIGNAL
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $held
  puts $::changes "net $name from [$inst getName]/$pin"
  return $net
}

# A load moves from one net to another.
proc move_pin {iterm from_net to_net} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set held [$inst isDoNotTouch]
  set net_held [$from_net isDoNotTouch]
  $inst setDoNotTouch 0
  $from_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $to_net
  $inst setDoNotTouch $held
  $from_net setDoNotTouch $net_held
  puts $::changes "move [$inst getName]/$pin [$from_net getName] -> [$to_net getName]"
}

# Signals of the base
# Register domain (u_regs, u_settings_cdc at cfg_clk)
set share_write [base_net u_regs._072_ u_regs.*/Y]
set share_keep [base_net u_regs._075_ u_regs.*/Y]
set share_read [base_net u_regs._129_ u_regs.*/Y]
set id_read [base_net u_regs._107_ u_regs.*/Y]
set hold_load [base_net u_settings_cdc._110_ u_settings_cdc.*/Y]
set hold_keep [base_net u_settings_cdc._112_ u_settings_cdc.*/Y]
set write_bit [find_net {cfg_wdata[16]}]
if {[llength [$write_bit getITerms]] != 0} {
  error "eco: cfg_wdata\[16\] already has loads"
}
set read_flop [find_inst {u_regs.rdata_q[16]$_SDFF_PP0_}]
if {[[$read_flop findITerm D] getNet] ne $id_read} {
  error "eco: u_regs.rdata_q\[16\] is not loaded from the ID read"
}

# Core domain (u_settings_cdc, u_scheduler at clk)
set capture [base_net u_settings_cdc._065_ u_settings_cdc.*/Y]
set copy_load [base_net u_settings_cdc._071_ u_settings_cdc.*/Y]
# The core reset flop holds rst_n, so its QN is high in reset.
set core_reset [pin_net {u_core_reset_sync.rst_n_out$_DFF_P_} QN]
set west_issue [pin_net u_scheduler._1569_ B]
set east_issue [pin_net u_scheduler._1570_ B]
foreach {gate icg} {_1569_ u_west_gate _1570_ u_east_gate} {
  if {[[[find_inst u_scheduler.$gate] findITerm Y] getNet] ne [pin_net u_scheduler.$icg.u_icg ENA]} {
    error "eco: u_scheduler.$gate does not enable $icg"
  }
}
puts "eco: west issue [$west_issue getName], east issue [$east_issue getName]"

# SINGLE_ISSUE in the register block: the register, its read-back into
# rdata_q[16] beside the ID bit, and the hold register's bit
set register_flop [spare spare_regs_0_flop]
set register_next [spare spare_regs_0_mux2_0]
set register_value [spare spare_regs_0_inv_0]

# cfg_wdata[16] has no spare on its way from the west edge, so its port
# buffer is the group's own, at the far end of the wire.
set port_buffer [spare spare_regs_0_buf_0]
connect_pin $port_buffer A $write_bit
set write_bit_buffered [drive $port_buffer Y single_issue_write_bit]

connect_pin $register_next A1 $share_write
connect_pin $register_next A2 $write_bit_buffered
connect_pin $register_next B1 $share_keep
set net [drive $register_next Y single_issue_register_next]
connect_pin $register_flop D $net
set register_n [drive $register_flop QN single_issue_register_n]
connect_pin $register_value A $register_n
set register [drive $register_value Y single_issue_register]
connect_pin $register_next B2 $register

set group [nearest_group spare_regs {u_regs.rdata_q[16]$_SDFF_PP0_} {spare_regs_0 spare_regs_1}]
set read_next [spare ${group}_mux2_0]
connect_pin $read_next A1 $share_read
connect_pin $read_next A2 $register
connect_pin $read_next B1 $id_read
connect_pin $read_next B2 $id_read
set net [drive $read_next Y single_issue_read_next]
connect_pin $read_flop D $net

set hold_flop [spare spare_regs_1_flop]
set hold_next [spare spare_regs_1_mux2_0]
set hold_value [spare spare_regs_1_inv_0]
connect_pin $hold_next A1 $hold_load
connect_pin $hold_next A2 $register
connect_pin $hold_next B1 $hold_keep
set net [drive $hold_next Y single_issue_hold_next]
connect_pin $hold_flop D $net
set hold_n [drive $hold_flop QN single_issue_hold_n]
connect_pin $hold_value A $hold_n
set hold [drive $hold_value Y single_issue_hold]
connect_pin $hold_next B2 $hold

# Core copy: loads with the settings, cleared by the core reset and by the
# reset-settings load
set copy_flop [spare spare_scheduler_0_flop]
set copy_next [spare spare_scheduler_0_mux2_0]
set copy_keep [spare spare_scheduler_0_nor2_0]
set copy_value [spare spare_scheduler_0_inv_0]
connect_pin $copy_keep A $copy_load
connect_pin $copy_keep B $core_reset
set keep [drive $copy_keep Y single_issue_copy_keep]
connect_pin $copy_next A1 $capture
connect_pin $copy_next A2 $hold
connect_pin $copy_next B1 $keep
set net [drive $copy_next Y single_issue_copy_next]
connect_pin $copy_flop D $net
set copy_n [drive $copy_flop QN single_issue_copy_n]
connect_pin $copy_value A $copy_n
set copy [drive $copy_value Y single_issue]
connect_pin $copy_next B2 $copy

# Second pick held off. Synthesis built each half's issue as an AO32:
#   west_issue = second & west_ready & west_ready | first_west & first
#   east_issue = east_ready & !first_west & first | east_ready & second
# where "second" carries the second pick's term. With first_west =
# west_ready & (!east_ready | lone_west), the second pick goes west only
# while east_ready & !lone_west, and east only while west_ready & lone_west,
# so single issue holds off the "second" terms under those conditions. Each
# gate input comes from ready flags and registers, which arrive 60 ps and
# more before "second", so the issue paths keep their length.
set west_gate [find_inst [lindex [split [net_driver $west_issue] /] 0]]
set east_gate [find_inst [lindex [split [net_driver $east_issue] /] 0]]
foreach gate [list $west_gate $east_gate] {
  if {![string match AO32* [[$gate getMaster] getName]]} {
    error "eco: [$gate getName] is not an AO32"
  }
}
set second [[$west_gate findITerm A1] getNet]
set west_ready [[$west_gate findITerm A2] getNet]
set east_ready [[$east_gate findITerm B1] getNet]
if {[[$west_gate findITerm A3] getNet] ne $west_ready || [[$east_gate findITerm B2] getNet] ne $second
    || [[$east_gate findITerm A1] getNet] ne $east_ready} {
  error "eco: the issue gates are not built as expected"
}
set lone_west_n [pin_net {u_scheduler.lone_west$_SDFFE_PP1P_} QN]
puts "eco: second [$second getName], west ready [$west_ready getName], east ready [$east_ready getName]"

# west: A3 of the west gate becomes !(east_ready & !lone_west & single_issue)
set taken {spare_scheduler_0}
set group [nearest_group spare_scheduler [$west_gate getName] $taken]
lappend taken $group
set east_first [spare ${group}_nand2_0]
set west_hold [spare ${group}_nor2_0]
set west_allow [spare ${group}_inv_0]
connect_pin $east_first A $east_ready
connect_pin $east_first B $lone_west_n
set net [drive $east_first Y single_issue_east_first_n]
connect_pin $west_hold A $net
connect_pin $west_hold B $copy_n
set net [drive $west_hold Y single_issue_west_hold]
connect_pin $west_allow A $net
set net [drive $west_allow Y single_issue_west_allowed]
connect_pin $west_gate A3 $net

# east: B1 of the east gate becomes east_ready & !(west_ready & lone_west & single_issue)
set group [nearest_group spare_scheduler [$east_gate getName] $taken]
lappend taken $group
set lone_west_value [spare ${group}_inv_0]
set west_first [spare ${group}_nand2_0]
set east_hold [spare ${group}_nor2_0]
set east_ready_inverter [spare ${group}_inv_1]
set east_allow [spare ${group}_nor2_1]
connect_pin $lone_west_value A $lone_west_n
set lone_west [drive $lone_west_value Y single_issue_lone_west]
connect_pin $west_first A $west_ready
connect_pin $west_first B $lone_west
set net [drive $west_first Y single_issue_west_first_n]
connect_pin $east_hold A $net
connect_pin $east_hold B $copy_n
set east_hold_net [drive $east_hold Y single_issue_east_hold]
connect_pin $east_ready_inverter A $east_ready
set net [drive $east_ready_inverter Y single_issue_east_ready_n]
connect_pin $east_allow A $net
connect_pin $east_allow B $east_hold_net
set net [drive $east_allow Y single_issue_east_allowed]
connect_pin $east_gate B1 $net

close $changes

# cells and nets that the ECO uses
set used {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
          && ![string match *_low [[$iterm getNet] getName]]} {
        lappend used [$inst getName]
        break
      }
    }
  }
}
set file [open $report_dir/spares_used.rpt w]
puts $file [join [lsort $used] \n]
close $file
puts "eco: [llength $used] spare cells in use"

report_stage
save_checkpoint
