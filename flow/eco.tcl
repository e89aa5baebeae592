# Post-route repair: one ECO round on the routed database, with parasitics extracted from the routed wires.
#
# The flow's last repair runs at global route, on estimated wires. Routed detours around the SRAMs are longer
# than the estimate, and run 11 ended with 372 slew and 154 capacitance misses, a 441 fF wire with no buffer
# on the BIST read word, and five hold misses on a position table's address pins. This round reads the
# routed database with an extraction of it (the sign-off run's, or the flow's final report's), optionally
# sizes the reset trees and puts repeaters on slow clock nets (eco_trees.tcl), repairs slew and
# capacitance, then setup, then hold, legalises only the new and changed cells, and takes the wires off the
# nets whose pins changed or moved. eco_route.tcl then routes those nets in a session of its own and writes
# 6_1_fill.odb of the eco variant, from which the flow's final report and GDS steps go on.
#
# Run by `make eco` through the flow's `run` target (FLOW_VARIANT=eco), with TPP_ECO_FROM naming the routed
# run's results folder. OpenROAD reads this file as it runs it: do not edit it while a round is in its
# first session (an edit during run 17's first trial broke a line under it).

source [file dirname [info script]]/eco_lib.tcl
set ::eco_project [file normalize [file dirname [info script]]/..]

set eco_dir $::env(RESULTS_DIR)
eco_load $::env(TPP_ECO_FROM)/6_final.odb $::env(TPP_ECO_FROM)/6_final.sdc
set block $::block

# The routed wires' parasitics: with TPP_ECO_SPEF_DIR, the sign-off run's own extraction of this database
# (one SPEF per corner, with the sign-off RC corners and via resistances); otherwise the flow's final
# report's SPEF for every corner. In run 13 the round read the flow's SPEF, ended at -0.53 ns in its own
# timing, and sign-off read -1.26 ns: sign-off's slow corner takes the capacitance 1.12 times.
# Nets named in drop (those whose pins the tree steps changed) are left out, so that they keep the
# estimate: their extracted wires no longer match their pins (STA-1651).
proc read_source_spef { {drop {}} } {
  set sources {}
  foreach corner $::env(CORNERS) {
    if { [env_var_exists_and_non_empty TPP_ECO_SPEF_DIR] } {
      set files [glob -nocomplain $::env(TPP_ECO_SPEF_DIR)/${corner}_*.spef]
      if { [llength $files] != 1 } {
        error "eco: expected one SPEF for corner $corner in $::env(TPP_ECO_SPEF_DIR), found [llength $files]"
      }
      lappend sources $corner [lindex $files 0]
    } else {
      lappend sources $corner $::env(TPP_ECO_FROM)/6_final.spef
    }
  }
  if { [llength $drop] > 0 } {
    set list $::env(RESULTS_DIR)/eco_estimated_nets.txt
    set f [open $list w]
    puts $f [join $drop "\n"]
    close $f
    set filtered {}
    foreach {corner spef} $sources {
      set out $::env(RESULTS_DIR)/eco_input_$corner.spef
      puts [exec python3 $::eco_project/scripts/spef_drop_nets.py $spef $out $list]
      lappend filtered $corner $out
    }
    set sources $filtered
  }
  foreach {corner spef} $sources {
    log_cmd read_spef -corner $corner $spef
  }
}

# Each signal net's pins, to find the nets whose pins the tree steps changed.
proc eco_net_pins { } {
  set pins [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach it [$net getITerms] {
      lappend list [$it getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

read_source_spef
# TPP_ECO_PORTS_AGAIN=1 (make eco4): the port budgets are set again from the project's constraints on this
# extraction, so that each port counts from a register at the mean clock arrival of this database, as
# sign-off picks it, rather than from the register that the flow picked after the tree. In run 36 the two
# were 0.09 ns apart at bist_en, whose clock-gate enables then met setup by 0.06 ns in the round's timing and
# missed by 0.023 ns at sign-off. The margin at the ports below then starts from the new budgets.
set port_sdc $::env(TPP_ECO_FROM)/6_final.sdc
if { [env_var_equals TPP_ECO_PORTS_AGAIN 1] } {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  source $::eco_project/constraints/ports_func.sdc
  set port_sdc $eco_dir/eco_ports.sdc
  write_sdc $port_sdc
  puts "eco: port budgets set again from constraints/ports_func.sdc"
}
eco_figures before
eco_port_hold_margin $port_sdc $::env(TPP_ECO_PORT_HOLD_MARGIN)
eco_macro_hold_uncertainty $::env(TPP_ECO_MACRO_HOLD_UNCERTAINTY)

log_cmd remove_fillers

# Layer adjustments as in global_route.tcl, so that the global route here sees the same capacities.
source_env_var_if_exists FASTROUTE_TCL
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

set guides_before [eco_save_guides]

set keys_before [eco_net_keys]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The reset trees and the slow clock nets with TPP_ECO_TREES=1, the reset trees alone with
# TPP_ECO_TREES=reset (eco_trees.tcl): run 14 took them from run 13's repaired database, and its
# incremental route left 21 of the repair's new nets without guides.
set tree_nets {}
set trees [expr { [env_var_equals TPP_ECO_TREES 1] || [env_var_equals TPP_ECO_TREES reset] }]
if { $trees } {
  set pins_before [eco_net_pins]
  source [file dirname [info script]]/eco_trees.tcl
  dict for {name pins} [eco_net_pins] {
    # new nets have no extraction to leave out
    if { [dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins } {
      lappend tree_nets $name
    }
  }
  puts "eco: [llength $tree_nets] nets changed by the tree steps keep their estimate"
}

# A fresh global route of every net first, whose usage the incremental route below counts against (an
# incremental route started on a loaded database holds only part of the routes: RSZ-0074).
# TPP_ECO_ESTIMATE=global_routing: the nets that the repair changes are estimated from the global routes,
# and the resizer rebuffers along them. With the tree steps that stopped on a net whose route reached one of
# its two pins (RSZ-0074, runs 14 and 15). TPP_ECO_ESTIMATE=placement estimates them from Steiner trees
# instead. Every other net keeps its extracted parasitics, read again on top.
set steiner [env_var_equals TPP_ECO_ESTIMATE placement]
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_before.rpt
if { $steiner } {
  log_cmd estimate_parasitics -placement
} else {
  log_cmd estimate_parasitics -global_routing
}
read_source_spef $tree_nets

# Port registers further than TPP_ECO_PORT_SKEW ns from the mean clk latency (eco_ports.tcl), ahead of the
# repairs so that they see the new clocks.
if { [env_var_exists_and_non_empty TPP_ECO_PORT_SKEW] } {
  source [file dirname [info script]]/eco_ports.tcl
  eco_port_skew $::env(TPP_ECO_PORT_SKEW) $::env(TPP_ECO_PORT_STAGE) sg13g2_buf_2
  eco_figures ports
}

# Slew and capacitance first, with the flow's margins; then setup, then hold. With the global-route
# estimate the repair runs outside the incremental window, as in the flow's own global route step, since
# the resizer routes its changes itself; inside the window the incremental route overran an edge's usage
# (GRT-0228, run 13). With the Steiner estimate it runs inside the window, so that the router takes every
# net that the repair makes: repaired outside it, 21 new nets got no guides (run 14), and a second global
# route of every net gave guides that the detailed router could not meet around the old wires (201
# shorts and spacing faults left after 13 passes, run 17).
if { $steiner } {
  log_cmd global_route -start_incremental
}
# TPP_ECO_STEPS picks the repairs (design, setup, hold); a second round on a repaired database runs setup
# alone, by sizing, with the Steiner estimate (Makefile, eco2).
set steps {}
foreach {name command} {design {repair_design_helper} setup {repair_timing_helper -setup}
  hold {repair_timing_helper -hold}} {
  if { $name in $::env(TPP_ECO_STEPS) } {
    lappend steps $command
  }
}
foreach step $steps {
  if { [catch { {*}$step } message] } {
    if { $steiner || !$trees } {
      error $message
    }
    puts "eco: [lindex $step 0] [lrange $step 1 end] stopped: $message"
  }
}
eco_figures repaired

# Useful skew for the setup endpoints still below the margin (TPP_ECO_SKEW, the slack to reach; make eco3):
# the capture register's clock is delayed where its launched paths and its hold can give the time
# (eco_skew.tcl), ahead of the sizing, whose gains routing partly takes back.
if { [env_var_exists_and_non_empty TPP_ECO_SKEW] } {
  source [file dirname [info script]]/eco_skew.tcl
  eco_setup_skew $::env(SETUP_SLACK_MARGIN) $::env(TPP_ECO_SKEW) $::env(TPP_ECO_PORT_STAGE) sg13g2_buf_2 \
    slow fast $::env(HOLD_SLACK_MARGIN) 0.35
  eco_figures skewed
}

# Sizing from the worst paths of the timing read here (TPP_ECO_RESIZE=query), and buffers one size down
# where every path through them has ample slack (TPP_ECO_DOWNSIZE=1). Both only swap masters, so every net
# keeps its extracted wires and the third round (make eco3) times its sizing on sign-off's extraction.
if { [env_var_exists_and_non_empty TPP_ECO_RESIZE] } {
  if { $::env(TPP_ECO_RESIZE) ne "query" } {
    error "eco: TPP_ECO_RESIZE is $::env(TPP_ECO_RESIZE), expected query or nothing"
  }
  eco_resize_from_paths $::env(SETUP_SLACK_MARGIN) slow fast $::env(TPP_ECO_RESIZE_LIMIT)
  eco_figures resized
}
if { [env_var_equals TPP_ECO_DOWNSIZE 1] } {
  eco_downsize_buffers $::env(TPP_ECO_DOWNSIZE_SETUP) $::env(TPP_ECO_DOWNSIZE_HOLD) slow fast
  eco_figures downsized
}

if { !$steiner } {
  log_cmd global_route -start_incremental
}

# Port-chain and clock-pin buffers whose loads are over the slew limit are swapped for a stronger buffer first
# (TPP_ECO_CLOCK_DRIVERS, the limit at TPP_ECO_CLOCK_SLEW_CORNER; make eco4), inside the incremental window.
if { [env_var_exists_and_non_empty TPP_ECO_CLOCK_DRIVERS] } {
  eco_clock_drivers $::env(TPP_ECO_CLOCK_SLEW_CORNER) $::env(TPP_ECO_CLOCK_DRIVERS) $::env(TPP_ECO_CLOCK_SLEW_CELL)
  eco_figures clock_drivers
}

# Clock pins of registers and macros over the slew limit get a buffer beside them (eco_lib.tcl), inside the
# incremental window so that the router takes the new net. Inserted ahead of the round's global route, the
# buffer changed that route, and the slew repair then stopped on an unrelated net (RSZ-0074).
if { [env_var_exists_and_non_empty TPP_ECO_CLOCK_SLEW] } {
  eco_clock_sink_buffers $::env(TPP_ECO_CLOCK_SLEW_CORNER) $::env(TPP_ECO_CLOCK_SLEW) \
    $::env(TPP_ECO_CLOCK_SLEW_CELL)
  eco_figures clock_sinks
}

# Legalise only the new and resized cells: the others are locked while the placer runs.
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
# Run 39's fourth round stopped here on congestion (GRT-0116) after one resized cell and nine hold buffers in
# the BIST area; the detailed router clears a small overflow, and sign-off's routing and DRC judge the result.
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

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
