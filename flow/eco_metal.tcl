# Release 1.2's metal-only ECO: OVERRUNS, PRETRIG_IGNORED and DECISION_IGNORED saturate at 0xFFFF. The
# logic is built from the base's spare gates (flow/spares.tcl), chosen by query as the nearest free spare of
# each kind, and only wires change: no instance is added, removed, moved or resized. The nets whose pins
# change lose their wires and get new guides; every other net keeps its own guides, and
# flow/eco_metal_route.tcl routes the changed nets in a session of its own.
#
# Run by `make eco-metal` through the flow's `run` target (FLOW_VARIANT=metal), with TPP_ECO_FROM naming
# the base's final results folder. That target exists up to commit c8a3a0d: from release 1.3 the counters are
# in the RTL, and this script, flow/eco_metal_route.tcl, flow/eco_metal_lib.tcl, eco/ and
# signoff/tpp_eco.toml are kept as the record of how a metal-only change is made, outside the build and CI.

source [file dirname [info script]]/eco_lib.tcl

set eco_dir $::env(RESULTS_DIR)
eco_load $::env(TPP_ECO_FROM)/6_final.odb $::env(TPP_ECO_FROM)/6_final.sdc
set block $::block
set ::dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/eco_metal_lib.tcl
free_spares

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    error "eco_metal: net $name exists already"
  }
  lappend ::new_nets $net
  return $net
}
set ::new_nets {}

proc register_q { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "eco_metal: no register $name"
  }
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" } {
    error "eco_metal: $name/Q drives no net"
  }
  return [list $inst $net]
}

# AND of the bits as NAND4s into a NOR4. Unused inputs keep their tie to 1 (a NAND4's) or 0 (the NOR4's).
# The NOR4 is the free one nearest the registers, and each NAND4 the free one nearest its four registers and
# the NOR4 together, so that a tree stays in the clusters round its registers: in run 36 each gate was taken
# nearest its own inputs alone, and DECISION_IGNORED's NAND4 and NOR4 came 410 um apart.
proc and_tree { prefix registers } {
  set all {}
  foreach name $registers {
    lappend all [lindex [register_q $name] 0]
  }
  set nor [take_spare sg13g2_nor4_1 [list [centre $all]]]
  set nands {}
  for { set i 0 } { $i < [llength $registers] } { incr i 4 } {
    set group [lrange $registers $i [expr { $i + 3 }]]
    set insts {}
    set nets {}
    foreach name $group {
      lassign [register_q $name] inst net
      lappend insts $inst
      lappend nets $net
    }
    set nand [take_spare sg13g2_nand4_1 [list [centre $insts] [location $nor]]]
    foreach pin {A B C D} net $nets {
      if { $net ne {} } {
        connect $nand $pin $net
      }
    }
    set y [new_net ${prefix}_nand[expr { $i / 4 }]]
    connect $nand Y $y
    lappend nands $nand $y
  }
  foreach pin {A B C D} {inst net} $nands {
    if { $net eq {} } {
      continue
    }
    connect $nor $pin $net
  }
  set out [new_net ${prefix}]
  connect $nor Y $out
  return [list $nor $out]
}

# Closes a counter's clock gate once it is full: GATE = enable AND NOT full.
proc close_gate { counter gate_name full_inst full_net } {
  set gate [$::block findInst $gate_name]
  if { $gate eq "NULL" } {
    error "eco_metal: no clock gate $gate_name"
  }
  set enable [[$gate findITerm GATE] getNet]
  set nor2b [take_spare sg13g2_nor2b_1 [list [centre [list $gate $full_inst]]]]
  connect $nor2b A $full_net
  connect $nor2b B_N $enable
  set gated [new_net eco_${counter}_enable]
  connect $nor2b Y $gated
  connect $gate GATE $gated
}

proc count_registers { name } {
  set list {}
  for { set bit 0 } { $bit < 16 } { incr bit } {
    lappend list "u_config/${name}\\\[$bit\\\]\$_DFF_PN0_"
  }
  return $list
}

set ::used {}
set ::changed [dict create]
set keys_before [eco_net_keys]
set guides_before [eco_save_guides]
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Global route of every net for the router's usage, then the edits inside the incremental window, as in
# flow/eco.tcl. Fillers stay, since they are part of the base layers.
source_env_var_if_exists FASTROUTE_TCL
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/eco_metal_congestion_before.rpt
log_cmd global_route -start_incremental

# DECISION_IGNORED first, since its near signal feeds the adder of its own counter (run 36: -1.243 ns at
# decision_ignored_count[15] with the spares that the other two counters had left). Near when bits 15 to 1
# are set, full when bit 0 is set as well. Near 0xFFFE the step is at most one: the adder's inputs become {0, d1 | d0} there, d1' = d1 AND NOT near and
# d0' = d0 OR (d1 AND near). The clock gate's own enable (d1 | d0) is unchanged by that.
set registers [count_registers decision_ignored_count]
lassign [and_tree eco_decision_ignored_near [lrange $registers 1 15]] near_inst near_net
lassign [register_q [lindex $registers 0]] bit0_inst bit0_net
set and2 [take_spare sg13g2_and2_1 [list [centre [list $near_inst $bit0_inst]]]]
connect $and2 A $near_net
connect $and2 B $bit0_net
set full_net [new_net eco_decision_ignored_full]
connect $and2 X $full_net
close_gate decision_ignored_count u_config/u_decision_gate/u_cell $and2 $full_net

# The step's loads are every pin of u_config on decision_ignored[0] and [1]. The sequencer's own use of
# bit 1 stays on the old net.
foreach bit {0 1} {
  set net [$block findNet "decision_ignored\\\[$bit\\\]"]
  if { $net eq "NULL" } {
    error "eco_metal: no net decision_ignored\[$bit\]"
  }
  set step($bit) $net
  set loads($bit) {}
  foreach it [$net getITerms] {
    if { [$it isInputSignal] && [string match u_config/* [[$it getInst] getName]] } {
      lappend loads($bit) $it
    }
  }
  if { [llength $loads($bit)] == 0 } {
    error "eco_metal: decision_ignored\[$bit\] has no load in u_config"
  }
}
set step_point [centre [concat [list $near_inst] [lmap it $loads(0) { $it getInst }]]]
set nor2b [take_spare sg13g2_nor2b_1 [list $step_point]]
connect $nor2b A $near_net
connect $nor2b B_N $step(1)
set step1 [new_net eco_decision_step1]
connect $nor2b Y $step1
set a21o [take_spare sg13g2_a21o_1 [list $step_point]]
connect $a21o A1 $step(1)
connect $a21o A2 $near_net
connect $a21o B1 $step(0)
set step0 [new_net eco_decision_step0]
connect $a21o X $step0
foreach bit {0 1} net [list $step0 $step1] {
  foreach it $loads($bit) {
    connect [$it getInst] [[$it getMTerm] getName] $net
  }
}

# OVERRUNS and PRETRIG_IGNORED: full when all 16 bits are set. Their full signal only closes a clock gate,
# so they take their spares after DECISION_IGNORED, whose near signal runs on through the counter's adder.
foreach {counter gate} {overruns u_overrun_gate pretrig_ignored_count u_pretrig_gate} {
  lassign [and_tree eco_${counter}_full [count_registers $counter]] full_inst full_net
  close_gate $counter u_config/$gate/u_cell $full_inst $full_net
}

# A new net whose farthest load lies more than TPP_ECO_BUFFER_REACH um from its driver gets the nearer of
# the free buf_8 and buf_2 beside that driver, which then drives every load: the spare gates are of the
# smallest size, and in run 36 a NAND4 drove 124 fF over 410 um with a 2.2 ns edge. A buffer counts as
# beside the driver within TPP_ECO_BUFFER_NEAR um, about a cluster's extent; one farther off would only add
# a second long wire, so the net then stays as it is.
proc buffer_far_loads { reach near } {
  set limit [expr { $reach * $::dbu }]
  foreach net $::new_nets {
    set driver {}
    set loads {}
    foreach it [$net getITerms] {
      if { [$it isOutputSignal] } {
        set driver [$it getInst]
      } elseif { [$it isInputSignal] } {
        lappend loads $it
      }
    }
    if { $driver eq {} || [llength $loads] == 0 } {
      error "eco_metal: new net [$net getName] has no driver or no load"
    }
    lassign [location $driver] dx dy
    set far 0.0
    foreach it $loads {
      lassign [location [$it getInst]] x y
      set far [expr { max($far, abs($x - $dx) + abs($y - $dy)) }]
    }
    if { $far <= $limit } {
      continue
    }
    set choice {}
    foreach master {sg13g2_buf_8 sg13g2_buf_2} {
      lassign [nearest_spare $master [list [list $dx $dy]]] inst distance
      if { $inst ne {} && ($choice eq {} || $distance < [lindex $choice 1]) } {
        set choice [list $master $distance]
      }
    }
    if { $choice eq {} || [lindex $choice 1] > $near * $::dbu } {
      puts [format "eco_metal: %s not buffered, no free buffer within %.0f um of its driver" [$net getName] $near]
      continue
    }
    set buffer [take_spare [lindex $choice 0] [list [list $dx $dy]]]
    set out [odb::dbNet_create $::block "[$net getName]_buffered"]
    foreach it $loads {
      connect [$it getInst] [[$it getMTerm] getName] $out
    }
    connect $buffer A $net
    connect $buffer X $out
    puts [format "eco_metal: %s buffered by %s, farthest load %.1f um from its driver" [$net getName] \
      [$buffer getName] [expr { $far / $::dbu }]]
  }
}
set reach [expr { [info exists ::env(TPP_ECO_BUFFER_REACH)] ? $::env(TPP_ECO_BUFFER_REACH) : 100 }]
set near [expr { [info exists ::env(TPP_ECO_BUFFER_NEAR)] ? $::env(TPP_ECO_BUFFER_NEAR) : 80 }]
buffer_far_loads $reach $near

puts "eco_metal: [llength $::used] spares used"

# nothing placed, moved or resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $placement_before $name] || [dict get $placement_before $name] ne $now } {
    error "eco_metal: instance $name changed"
  }
}
if { [dict size $placement_before] != [llength [$block getInsts]] } {
  error "eco_metal: the instance count changed"
}

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_metal_congestion.rpt

set keys_after [eco_net_keys]
set reroute [dict create]
dict for {name key} $keys_after {
  if { [dict exists $keys_before $name] && [dict get $keys_before $name] eq $key } {
    continue
  }
  set net [$block findNet $name]
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1 } {
    error "eco_metal: changed net $name has no guides"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set reroute $name 1
}
puts "eco_metal: [dict size $reroute] nets to route: [lsort [dict keys $reroute]]"

set restored 0
dict for {name key} $keys_after {
  if { [dict exists $reroute $name] || ![dict exists $guides_before $name] } {
    continue
  }
  eco_restore_guides [$block findNet $name] [dict get $guides_before $name]
  incr restored
}
puts "eco_metal: guides of $restored nets restored"

# the list of spares used, for the run record and the spare map
set f [open $eco_dir/eco_metal_spares.txt w]
foreach inst $::used {
  lassign [location $inst] x y
  puts $f [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr { $x / $::dbu }] [expr { $y / $::dbu }]]
}
close $f

write_db $eco_dir/6_0_eco_metal.odb
