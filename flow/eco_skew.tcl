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
# - hold at each of its data pins (D, SCD, RESET_B) at the hold corner keeps at least the hold margin,
#   counting the delay at its slow-corner size, which is larger than at the fast corner;
# - a port register stays within the port bound of the mean clk latency.
# The chain's nets are new and estimated by the resizer; the capture register's clock pin keeps a net of
# its own, two or three microns long.
source [file dirname [info script]]/eco_ports.tcl

proc eco_worst_slack { args } {
  set ends [find_timing_paths {*}$args -sort_by_slack]
  if { [llength $ends] == 0 } {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}

proc eco_setup_skew { margin target stage_delay cell corner hold_corner hold_margin port_bound } {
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
    set data_pins [get_pins -of_objects $cell -filter "direction == input"]
    set data_pins [lsearch -all -inline -not -exact $data_pins $clock_pin]
    set hold [eco_worst_slack -to $data_pins -path_delay min -scenes $hold_corner]
    set arrival [get_property $clock_pin arrival_max_rise]
    set reason ""
    if { $launch - $delay < $target } {
      set reason "launch slack [format %.3f $launch] ns"
    } elseif { $hold - $delay < $hold_margin } {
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
    for {set stage 0} {$stage < $stages} {incr stage} {
      log_cmd insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] -load_pins [list $clock_pin] \
        -location $location -buffer_name eco_skew_${chain}_$stage -net_name eco_skew_net_${chain}_$stage
      [sta::sta_to_db_net [get_nets -of_objects $clock_pin]] setSigType CLOCK
      incr buffers
    }
    puts [format "eco: skew: %d buffers in front of %s (setup %.3f ns, launch %.3f ns, hold %.3f ns)" \
            $stages [get_full_name $clock_pin] $slack $launch $hold]
    incr chain
  }
  puts "eco: skew: $chain registers delayed, $buffers buffers"
  return $changed
}
