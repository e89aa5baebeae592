# Metal-only ECO, second session: route the nets that eco_metal.tcl changed on their new guides, check
# antennas, write 6_1_fill.odb of the metal variant and extract it. Antenna faults are not repaired here,
# since a repair would add diodes: the run stops on them, and a spare diode is wired in by hand instead.

source [file dirname [info script]]/eco_lib.tcl

set eco_dir $::env(RESULTS_DIR)
eco_load $eco_dir/6_0_eco_metal.odb $::env(TPP_ECO_FROM)/6_final.sdc
set block $::block
set instances [llength [$block getInsts]]

set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_metal_route_drc.rpt -verbose 1]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route {*}$drt_args

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_metal_antennas.log]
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
  error "eco_metal: $antennas antenna violations (reports/eco_metal_antennas.log)"
}

write_db $eco_dir/6_1_fill.odb

eco_extract after
eco_figures after
