# Release 1.2's metal-only ECO (runs at commit c8a3a0d, see flow/eco_metal.tcl), second session: route the nets that eco_metal.tcl changed on their new guides, write
# 6_1_fill.odb of the metal variant and extract it. The flow's antenna repair would add diodes, so a net
# that breaks the antenna rule gets the nearest free spare diode beside each failing pin instead, and is
# routed again, for at most three rounds.

source [file dirname [info script]]/eco_lib.tcl
source [file dirname [info script]]/eco_metal_lib.tcl

set eco_dir $::env(RESULTS_DIR)
eco_load $eco_dir/6_0_eco_metal.odb $::env(TPP_ECO_FROM)/6_final.sdc
set block $::block
set ::dbu [$block getDbUnitsPerMicron]
set instances [llength [$block getInsts]]

set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_metal_route_drc.rpt -verbose 1]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route {*}$drt_args

# failing pins of the antenna report, as net and instance pairs
proc antenna_pins { report } {
  set pins {}
  set net {}
  set pin {}
  set f [open $report]
  while { [gets $f line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      set pin {}
    } elseif { [regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst mterm] } {
      set pin $inst
    } elseif { [string match *VIOLATED* $line] && $pin ne {} && [lsearch -exact $pins [list $net $pin]] < 0 } {
      lappend pins [list $net $pin]
    }
  }
  close $f
  return $pins
}

set ::changed [dict create]
set rounds 0
set report $::env(REPORTS_DIR)/eco_metal_antennas.log
while { [check_antennas -report_file $report] > 0 && $rounds < 3 } {
  incr rounds
  free_spares
  log_cmd global_route -start_incremental
  foreach pair [antenna_pins $report] {
    lassign $pair net_name inst_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if { $net eq "NULL" || $inst eq "NULL" } {
      error "eco_metal: antenna report names $net_name at $inst_name, which the database lacks"
    }
    set diode [take_spare sg13g2_antennanp [location $inst]]
    connect $diode A $net
    puts "eco_metal: round $rounds, [$diode getName] on $net_name beside $inst_name"
  }
  log_cmd global_route -end_incremental
  dict for {name flag} $::changed {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set ::changed [dict create]
  log_cmd detailed_route {*}$drt_args
}
set antennas [check_antennas -report_file $report]
global_connect
check_placement

if { ![design_is_routed] } {
  error "eco_metal: the design has unrouted nets"
}
if { [llength [$block getInsts]] != $instances } {
  error "eco_metal: the instance count changed in routing"
}
if { $antennas > 0 } {
  write_db $eco_dir/6_0_eco_metal_routed.odb
  error "eco_metal: $antennas antenna violations after $rounds rounds (reports/eco_metal_antennas.log)"
}

write_db $eco_dir/6_1_fill.odb

eco_extract after
eco_figures after
