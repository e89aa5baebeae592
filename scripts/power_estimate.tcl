# Workload power of a placed or clock-tree database, for judging a change before routing. The activity is the
# one that sign-off's power check writes from its gate simulation of the workload; on an unrouted database
# the check stops at extraction after writing it (make power-estimate). Parasitics are the placement estimate
# with the platform's layer values, at the typical corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(TPP_ODB)
read_sdc $::env(TPP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# The activity names pins as instance.pin with dots for every hierarchy level and no escapes, and gives
# transitions per second.
namespace eval ::so {}
source $::env(TPP_ACTIVITY)
set instances [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  dict set instances [string map {/ . \\ {}} $name] $name
}
set applied 0
set unknown {}
foreach key [array names ::so::activity] {
  lassign $::so::activity($key) density duty
  set density [expr {$density * 1e-9}]
  set dot [string last . $key]
  set inst [string range $key 0 [expr {$dot - 1}]]
  if {$dot > 0 && [dict exists $instances $inst]} {
    set pin [sta::find_pin "[dict get $instances $inst]/[string range $key [expr {$dot + 1}] end]"]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend unknown $key
      continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
  } elseif {[llength [get_ports -quiet $key]] == 1} {
    set_power_activity -input_ports [get_ports $key] -density $density -duty $duty
  } else {
    lappend unknown $key
    continue
  }
  incr applied
}
if {$applied == 0 || [llength $unknown] > 0} {
  error "power_estimate: $applied activities applied, [llength $unknown] not found: [lrange $unknown 0 4]"
}
puts "power_estimate: activity of $applied pins"

report_power
report_power -instances [get_cells *] > $::env(TPP_OUT)
