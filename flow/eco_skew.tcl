# Useful skew for the last setup misses, in the third repair round (flow/eco.tcl, TPP_ECO_SKEW).
#
# Without latency balancing the registers on the free tree are clocked up to 1.2 ns apart. In run 30 the
# last setup misses were in filter lane 0, from lin_select (clocked at 1.73 ns at the slow corner) to
# ped_sample (clocked at 1.60 ns): twenty stages of logic and a capture clock 0.13 ns early. Sizing on that
# path bought less after routing than the round's own timing promised, since the larger cells moved in
# legalisation and lengthened their nets. This step delays the capture register's clock instead, by a chain
# of buffers beside its clock pin, as the port steps do. It is taken only where the register can give the
# time:
# - every path launched by the register keeps setup slack of at least the target after the delay;
# - hold at its functional data pins (D, RESET_B) at the hold corner keeps at least the hold margin,
#   counting half the delay at the slow corner (a buf_2 stage takes 0.105 ns there and under half of that at
#   the fast corner), and again once the chain stands, with its own delay; a chain that leaves too little
#   is taken out again;
# - its scan input (SCD) is fed by the chain's neighbour through no logic, so it gets delay cells beside the
#   register until its hold is back above the margin (at most four); the shift mode's 40 ns period leaves
#   that path ample setup;
# - a port register stays within the port bound of the mean clk latency.
# The chain's nets are new and estimated by the resizer; the capture register's clock pin keeps a net of
# its own, two or three microns long.
source [file dirname [info script]]/eco_ports.tcl

# the delay cell at a delayed register's scan input
set ::eco_skew_delay_cell sg13g2_dlygate4sd1_1

proc eco_worst_slack { args } {
  set ends [find_timing_paths {*}$args -sort_by_slack]
  if { [llength $ends] == 0 } {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}

# worst hold slack at a register's D and RESET_B pins
proc eco_functional_hold { cell corner } {
  set pins {}
  foreach name {D RESET_B} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if { $pin ne "" } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    error "eco: skew: [get_full_name $cell] has no D pin"
  }
  return [eco_worst_slack -to $pins -path_delay min -scenes $corner]
}

# takes a register's clock chain out again (names in the order of insertion, the first next to the
# source): the clock pin goes back to the chain's input net
proc eco_remove_chain { clock_pin names } {
  set block [ord::get_db_block]
  set first [$block findInst [lindex $names 0]]
  set source [[$first findITerm A] getNet]
  set iterm [sta::sta_to_db_pin $clock_pin]
  $iterm disconnect
  $iterm connect $source
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend nets [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

proc eco_setup_skew { margin target stage_delay buffer_cell corner hold_corner hold_margin port_bound } {
  set ports [dict create]
  foreach pin [eco_port_registers] {
    dict set ports [get_full_name $pin] 1
  }
  set mean [clk_mean_latency]
  set endpoints [eco_setup_endpoints $margin $corner 200]
  puts "eco: skew: [llength $endpoints] setup endpoints below $margin ns at $corner, mean clk latency\
    [format %.3f $mean] ns"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plans {}
  set seen [dict create]
  foreach endpoint $endpoints {
    set cell [$endpoint instance]
    set name [get_full_name $cell]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    set inst [sta::sta_to_db_inst $cell]
    if { ![port_register_cell $inst] } {
      puts "eco: skew: [get_full_name $endpoint] left, no register"
      continue
    }
    set clock_pin [clk_register_pin $inst]
    if { $clock_pin eq "" } {
      puts "eco: skew: [get_full_name $endpoint] left, no clk pin"
      continue
    }
    set slack [eco_endpoint_slack $endpoint $corner]
    set stages [expr { int(ceil(($target - $slack) / $stage_delay)) }]
    set delay [expr { $stages * $stage_delay }]
    set launch [eco_worst_slack -from $clock_pin -path_delay max -scenes $corner]
    set hold [eco_functional_hold $cell $hold_corner]
    set arrival [get_property $clock_pin arrival_max_rise]
    set reason ""
    if { $launch - $delay < $target } {
      set reason "launch slack [format %.3f $launch] ns"
    } elseif { $hold - $delay / 2 < $hold_margin } {
      set reason "hold slack [format %.3f $hold] ns at $hold_corner"
    } elseif { [dict exists $ports [get_full_name $clock_pin]] && abs($arrival + $delay - $mean) > $port_bound } {
      set reason "port register at [format %.3f $arrival] ns"
    }
    if { $reason ne "" } {
      puts "eco: skew: [get_full_name $endpoint] at [format %.3f $slack] ns left: $stages stages would leave\
        too little, $reason"
      continue
    }
    lappend plans [list $clock_pin $stages $slack $launch $hold]
  }
  if { [llength $plans] == 0 } {
    puts "eco: skew: no register delayed"
    return {}
  }

  # the placer's grid, as in the port step, with every cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  set buffers 0
  set chain 0
  foreach plan $plans {
    lassign $plan clock_pin stages slack launch hold
    set net [get_nets -of_objects $clock_pin]
    lappend changed [get_full_name $net]
    lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    set cell [$clock_pin instance]
    set arrival_before [get_property $clock_pin arrival_max_rise]
    set names {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      # insert_buffer names the buffer after its instance's hierarchy, so the name is read back
      log_cmd insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $clock_pin] -load_pins [list $clock_pin] \
        -location $location -buffer_name eco_skew_${chain}_$stage -net_name eco_skew_net_${chain}_$stage
      set clock_net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
      $clock_net setSigType CLOCK
      lappend names [[[$clock_net getFirstOutput] getInst] getName]
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set hold_after [eco_functional_hold $cell $hold_corner]
    if { $hold_after < $hold_margin } {
      eco_remove_chain $clock_pin $names
      puts [format "eco: skew: chain in front of %s taken out: hold %.3f ns at %s" \
              [get_full_name $clock_pin] $hold_after $hold_corner]
      continue
    }
    # the scan input
    set scan [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCD"]
    set delays 0
    if { $scan ne "" } {
      while { [eco_worst_slack -to $scan -path_delay min -scenes $hold_corner] < $hold_margin && $delays < 4 } {
        log_cmd insert_buffer -buffer_cell $::eco_skew_delay_cell -net [get_nets -of_objects $scan] \
          -load_pins [list $scan] -location $location -buffer_name eco_skew_scan_${chain}_$delays \
          -net_name eco_skew_scan_net_${chain}_$delays
        lappend changed [get_full_name [get_nets -of_objects $scan]]
        incr delays
      }
      set scan_hold [eco_worst_slack -to $scan -path_delay min -scenes $hold_corner]
      if { $scan_hold < $hold_margin } {
        error "eco: skew: scan input of [get_full_name $cell] at $scan_hold ns after $delays delay cells"
      }
    }
    incr buffers $stages
    puts [format "eco: skew: %d buffers in front of %s, clock %.3f to %.3f ns (setup %.3f ns, launch %.3f ns,\
      hold %.3f to %.3f ns), %d delay cells at its scan input" $stages [get_full_name $clock_pin] \
            $arrival_before $arrival $slack $launch $hold $hold_after $delays]
    incr chain
  }
  puts "eco: skew: $chain registers delayed, $buffers buffers"
  foreach plan $plans {
    set endpoint [get_pins -of_objects [[lindex $plan 0] instance] -filter "lib_pin_name == D"]
    puts [format "eco: skew: %s setup %.3f ns after" [get_full_name $endpoint] [eco_endpoint_slack $endpoint $corner]]
  }
  return $changed
}
