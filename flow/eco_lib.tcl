# Procedures and loading shared by the two sessions of the post-route repair (eco.tcl, eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl

proc eco_load { odb sdc } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $odb
  log_cmd read_sdc $sdc
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set ::block [ord::get_db_block]
}

# Extraction of the routed wires. It leaves the wires in a form that the detailed router cannot read back
# (DRT-1010, a non-orthogonal wire, seen in a trial), so it runs only after the database is written.
proc eco_extract { tag } {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  log_cmd write_spef $spef
  read_eco_spef $spef
}

# A SPEF read for every corner: one read only once left the fast corner's hold off.
proc read_eco_spef { spef } {
  if { [env_var_exists_and_non_empty CORNERS] } {
    foreach corner $::env(CORNERS) {
      log_cmd read_spef -corner $corner $spef
    }
  } else {
    log_cmd read_spef $spef
  }
}

proc eco_figures { tag } {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  puts "eco $tag: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    endpoints failing"
  puts "eco $tag: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations, [llength [$::block getInsts]] instances"
}

# Pins, masters and places of every signal net, to find the nets that the repair touched.
proc eco_net_keys { } {
  set keys [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set key {}
    foreach it [$net getITerms] {
      set inst [$it getInst]
      lappend key "[$inst getName]/[[$it getMTerm] getName]\
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bt [$net getBTerms] {
      lappend key [$bt getName]
    }
    dict set keys [$net getName] [lsort $key]
  }
  return $keys
}

# The routed database's own guides, which its wires follow. The detailed router reads the guides of every
# net, and a wire that leaves its net's guides is broken up (1,370 violations in a trial with new guides).
proc eco_save_guides { } {
  set guides [dict create]
  foreach net [$::block getNets] {
    set list {}
    foreach g [$net getGuides] {
      set b [$g getBox]
      lappend list [list [$g getLayer] [$g getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
        [$g isCongested] [$g isConnectedToTerm] [$g isJumper]]
    }
    dict set guides [$net getName] $list
  }
  return $guides
}

proc eco_restore_guides { net list } {
  $net clearGuides
  foreach g $list {
    lassign $g layer via_layer x0 y0 x1 y1 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# Hold margin at the ports. The flow's SDC gives each port one reference pin for every corner, while
# sign-off picks the pin at the mean arrival of each corner in a session of its own: in run 23 the two
# differed by about 0.04 ns at the typical and fast corners, and an input held by 0.02 ns in the round's
# own timing missed by 0.02 and 0.07 ns at sign-off. Each minimum port delay of the SDC is set again here,
# less the margin, so that the round's hold repair keeps that much in hand at the ports. The margin lives
# only in the round's session: the SDC that the database is signed off with is the flow's.
proc eco_port_hold_margin { sdc margin } {
  if { $margin == 0 } {
    return
  }
  set f [open $sdc]
  set count 0
  foreach line [split [read $f] "\n"] {
    if { [regexp {^(set_(?:input|output)_delay)\s+(\S+)\s+(.*\s-min\s.*)$} $line -> command value rest] } {
      eval $command [expr { $value - $margin }] $rest
      incr count
    }
  }
  close $f
  if { $count == 0 } {
    error "eco: no minimum port delay found in $sdc"
  }
  puts "eco: $count minimum port delays set $margin ns earlier for the hold repair"
}

# Worst slew at a pin at one corner, rise or fall.
proc eco_pin_slew { pin corner } {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 4]
      if { $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

# Clock pins of registers and macros whose slew at the typical corner is over the limit. Cause in run 23:
# a tree net whose driver sits north of the event-buffer column and whose loads sit south of it; the tree
# builder estimates the wire straight across the SRAM, and the router takes it round through the west street
# (1.3 mm for 0.45 mm between the pins, 301 ps at u_bist/sram_din[39]/CLK against sign-off's 150). Each such
# net gets one buffer beside its slow sinks, which then see the buffer's edge; the buffer's input stays on
# the long wire. Returns the nets whose pins changed.
proc eco_clock_sink_buffers { corner limit cell } {
  set changed {}
  set sinks {}
  set pins [get_pins -quiet [all_registers -edge_triggered -clock_pins]]
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        if { [get_property $pin is_register_clock] } {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    set slew [eco_pin_slew $pin $corner]
    if { $slew > $limit } {
      lappend sinks [list [get_full_name $pin] $slew]
    }
  }
  puts "eco: [llength $pins] register and macro clock pins read at $corner"
  set by_net [dict create]
  foreach entry $sinks {
    lassign $entry name slew
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    dict lappend by_net $net $name
    puts "eco: clock pin $name at [format %.3f $slew] ns ($corner) on $net"
  }
  set index 0
  dict for {net pins} $by_net {
    set xs 0
    set ys 0
    foreach name $pins {
      set it [sta::sta_to_db_pin [get_pins $name]]
      lassign [$it getAvgXY] ok x y
      if { !$ok } {
        set box [[$it getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
    }
    set n [llength $pins]
    set x [expr { $xs / $n / 1000.0 }]
    set y [expr { $ys / $n / 1000.0 }]
    log_cmd insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name eco_clk_sink_$index -net_name eco_clk_sink_net_$index
    lappend changed $net
    incr index
  }
  puts "eco: [llength $sinks] clock pins over [format %.3f $limit] ns at $corner, $index buffers"
  return $changed
}

# Hold margin at the SRAMs. Their data and BIST inputs need up to 0.38 ns of hold at the fast corner, and in
# a trial round on run 23's database four of them that the round held by 0.095 ns or more read between
# -0.002 and +0.01 ns at sign-off, behind repeaters that the round's slew repair had put on long nets. A
# hold uncertainty on the SRAMs' clock pins, for the round's session only, keeps that margin in hand there.
# It replaces the clocks' own hold uncertainty at those pins, so it is given in full.
proc eco_macro_hold_uncertainty { uncertainty } {
  if { $uncertainty eq "" } {
    return
  }
  set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
  if { [llength $pins] == 0 } {
    error "eco: no SRAM clock pins found"
  }
  set_clock_uncertainty -hold $uncertainty $pins
  puts "eco: hold uncertainty $uncertainty ns at [llength $pins] SRAM clock pins"
}
