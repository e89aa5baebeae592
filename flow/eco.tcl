# Post-route repair: one ECO round on the routed database, with parasitics extracted from the routed wires.
#
# The flow's last repair runs at global route, on estimated wires. Routed detours around the SRAMs are longer
# than the estimate, and run 11 ended with 372 slew and 154 capacitance misses, a 441 fF wire with no buffer
# on the BIST read word, and five hold misses on a position table's address pins. This round reads the
# routed database with the extraction of the flow's final report, repairs slew and capacitance, then setup, then hold, legalises only the new
# and changed cells, and takes the wires off the nets whose pins changed or moved. eco_route.tcl then routes
# those nets in a session of its own and writes 6_1_fill.odb of the eco variant, from which the flow's final
# report and GDS steps go on.
#
# Run by `make eco` through the flow's `run` target (FLOW_VARIANT=eco), with TPP_ECO_FROM naming the routed
# run's results folder.

source [file dirname [info script]]/eco_lib.tcl

set eco_dir $::env(RESULTS_DIR)
eco_load $::env(TPP_ECO_FROM)/6_final.odb $::env(TPP_ECO_FROM)/6_final.sdc
set block $::block

# The routed run's own extraction (its final report's SPEF, from this same database).
read_eco_spef $::env(TPP_ECO_FROM)/6_final.spef
eco_figures before

log_cmd remove_fillers

# Layer adjustments as in global_route.tcl, so that the global route here sees the same capacities.
source_env_var_if_exists FASTROUTE_TCL
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

set guides_before [eco_save_guides]

set keys_before [eco_net_keys]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The reset trees and the slow clock nets, with TPP_ECO_TREES=1 only: run 14 took them from run 13's
# repaired database, and its incremental route left 21 of the repair's new nets without guides.
if { [env_var_equals TPP_ECO_TREES 1] } {
  source [file dirname [info script]]/eco_trees.tcl
}

# A fresh global route of every net, so that the resizer can rebuffer along complete routes (an
# incremental route started on a loaded database holds only part of them: RSZ-0074), and nets that the
# repair changes are estimated from it. Every other net keeps its extracted parasitics, read again on top.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_before.rpt
# TPP_ECO_ESTIMATE=placement estimates the changed nets from Steiner trees instead: in run 13's second
# round, rebuffering along the global routes stopped on a net whose route reached one of its two pins
# (RSZ-0074).
if { [env_var_equals TPP_ECO_ESTIMATE placement] } {
  log_cmd estimate_parasitics -placement
} else {
  log_cmd estimate_parasitics -global_routing
}
read_eco_spef $::env(TPP_ECO_FROM)/6_final.spef

# Slew and capacitance first, with the flow's margins; then setup, then hold. As in the flow's own global
# route step, the repair runs outside the incremental window, and the router takes the nets it changed as
# dirty; with the repair inside the window, the incremental route overran an edge's usage (GRT-0228, run 13).
# With the tree steps, rebuffering along the global routes stopped on a net whose route reached one of its
# two pins (RSZ-0074, runs 14 and 15); the round then goes on to the next repair and says so.
foreach step {{repair_design_helper} {repair_timing_helper -setup} {repair_timing_helper -hold}} {
  if { [catch { {*}$step } message] } {
    if { ![env_var_equals TPP_ECO_TREES 1] } {
      error $message
    }
    puts "eco: [lindex $step 0] [lrange $step 1 end] stopped: $message"
  }
}

# Legalise only the new and resized cells: the others are locked while the placer runs.
log_cmd global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# every net that the repair made must have guides, or the detailed router leaves it open (run 14)
set unguided {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getGuides]] == 0
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  error "eco: [llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}

# Route again every net whose pins changed or moved.
set keys_after [eco_net_keys]
set rerouted 0
set reroute [dict create]
dict for {name key} $keys_after {
  if { [dict exists $keys_before $name] && [dict get $keys_before $name] eq $key } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set reroute $name 1
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Every other net gets its own guides back.
set restored 0
dict for {name key} $keys_after {
  if { [dict exists $reroute $name] || ![dict exists $guides_before $name] } {
    continue
  }
  eco_restore_guides [$block findNet $name] [dict get $guides_before $name]
  incr restored
}
puts "eco: guides of $restored nets restored"

# The detailed router takes the global router's routes when that has run in the same session, and the
# restored guides only from the database: it runs in a session of its own (flow/eco_route.tcl).
write_db $eco_dir/6_0_eco_repaired.odb
