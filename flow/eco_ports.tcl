# Port skew in the first repair round (flow/eco.tcl, TPP_ECO_PORT_SKEW).
#
# Sign-off holds every port register of clk within 0.5 ns of the mean clk latency. The tree stage delays the
# early ones (flow/port_balance.tcl), but its search leaves out the scan ports, and sign-off counts the
# chains' first and last registers in the func mode too (scan_in to SCD, Q to scan_out): 671 port registers
# against the tree stage's 657. On run 28's routed database the tree stage's 657 lay between 2.218 and
# 2.529 ns at the slow corner (mean 2.398 ns), and the chain ends between 1.590 ns (u_rst_clk/stage1, the
# head of chain 0) and 2.927 ns (a register-file entry behind two gates, the tail of chain 4): port skew
# 0.808 ns. This step, ahead of the round's repairs, moves every port register whose arrival lies further
# than a bound from the mean:
# - an early one gets a chain of buffers in front of it, as in the tree stage, to 0.15 ns under the mean;
# - a late one is moved from its leaf net to the net that drives that net's buffer, which takes the
#   buffer's delay (about 0.2 ns at the slow corner) off its clock.
# The round's timing reads sign-off's extraction; the nets that this step changes are estimated by the
# resizer, in a global-route window of their own, and the repairs that follow see the new clocks.

source [file dirname [info script]]/port_balance.tcl

# registers that a port reaches through logic alone (an input), or that reach a port so (an output), for
# the ports whose names match pattern
proc eco_port_search { pattern } {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if { ![regexp $pattern [$bterm getName]] } {
      continue
    }
    set direction [$bterm getIoType]
    set front [list [$bterm getNet]]
    set seen [dict create]
    while { [llength $front] > 0 } {
      set next {}
      foreach net $front {
        if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if { $direction eq "INPUT" && [$iterm isInputSignal] } {
            if { [port_register_cell $inst] } {
              if { [[$iterm getMTerm] getName] ne "CLK" } {
                dict set found [$inst getName] $inst
              }
            } elseif { ![[$inst getMaster] isBlock] } {
              foreach other [$inst getITerms] {
                if { [$other isOutputSignal] } {
                  lappend next [$other getNet]
                }
              }
            }
          } elseif { $direction eq "OUTPUT" && [$iterm isOutputSignal] } {
            if { [port_register_cell $inst] } {
              dict set found [$inst getName] $inst
            } elseif { ![[$inst getMaster] isBlock] } {
              foreach other [$inst getITerms] {
                if { [$other isInputSignal] } {
                  lappend next [$other getNet]
                }
              }
            }
          }
        }
      }
      set front $next
    }
  }
  set pins {}
  dict for {name inst} $found {
    set pin [clk_register_pin $inst]
    if { $pin ne "" } {
      lappend pins $pin
    }
  }
  return $pins
}

# the port registers of clk as sign-off counts them in the func mode: the tree stage's and the scan ends
proc eco_port_registers { } {
  set pins [port_registers]
  set names [lmap pin $pins { get_full_name $pin }]
  set scan 0
  foreach pin [eco_port_search {^scan_(in|out)}] {
    if { [get_full_name $pin] ni $names } {
      lappend pins $pin
      lappend names [get_full_name $pin]
      incr scan
    }
  }
  puts "eco: [llength $pins] port registers of clk, $scan of them scan ends only"
  return $pins
}

# Chains of buffers in front of the early pins, one chain for the early pins of each clock net, as many
# stages as bring the earliest one to the target; the chain's buffers stand at those pins' centre.
proc eco_delay_pins { pins target stage_delay cell } {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin [get_property $pin arrival_max_rise]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set buffers 0
  set chain 0
  dict for {net members} $groups {
    set earliest [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set stages [expr { int(round(($target - $earliest) / $stage_delay)) }]
    set loads [lmap member $members { lindex $member 0 }]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set location [list [expr { $sum_x / [llength $loads] / double($dbu) }] \
                    [expr { $sum_y / [llength $loads] / double($dbu) }]]
    lappend changed $net
    # nets are followed as objects: a name below a generate block needs escapes that findNet does not add
    for {set stage 0} {$stage < $stages} {incr stage} {
      log_cmd insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location $location -buffer_name eco_port_delay_${chain}_$stage -net_name eco_port_delay_net_${chain}_$stage
      [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
      incr buffers
    }
    puts "eco: port skew: $stages buffers in front of [join [lmap load $loads { get_full_name $load }]] on $net"
    incr chain
  }
  return $changed
}

# Each late pin leaves its leaf net for the net that drives the leaf net's buffer.
proc eco_advance_pins { pins } {
  set changed {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      puts "eco: port skew: [get_full_name $pin] left on [$leaf getName], whose driver is no buffer"
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if { $parent eq "NULL" } {
      error "eco: port skew: the buffer [[$driver getInst] getName] driving [get_full_name $pin] has no input net"
    }
    $iterm disconnect
    $iterm connect $parent
    lappend changed [$leaf getName] [$parent getName]
    puts "eco: port skew: [get_full_name $pin] moved from [$leaf getName] to [$parent getName]"
    # a buffer left with no load goes, with its net
    if { [llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0 } {
      set inst [$driver getInst]
      puts "eco: port skew: [$inst getName] removed with [$leaf getName], which has no load left"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $leaf
    }
  }
  return $changed
}

# Moves the port registers further than bound from the mean clk latency, in a global-route window of its
# own; returns the nets it changed.
proc eco_port_skew { bound stage_delay cell } {
  set pins [eco_port_registers]
  set mean [report_port_skew $pins "before the round"]
  set early {}
  set late {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival < $mean - $bound } {
      lappend early $pin
    } elseif { $arrival > $mean + $bound } {
      lappend late $pin
    } else {
      continue
    }
    puts [format "eco: port skew: %s at %.3f ns" [get_full_name $pin] $arrival]
  }
  puts "eco: port skew: [llength $early] port registers over $bound ns early, [llength $late] over $bound ns late"
  if { [llength $early] + [llength $late] == 0 } {
    return {}
  }

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # The placer's grid is built by a run in which every cell is locked; insert_buffer legalises its buffer
  # on that grid, and stopped with an arithmetic fault without it (SIGFPE in Opendp::pointOffMacro).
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

  log_cmd global_route -start_incremental
  set changed [eco_delay_pins $early [expr { $mean - 0.15 }] $stage_delay $cell]
  lappend changed {*}[eco_advance_pins $late]
  # only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log_cmd global_route -end_incremental
  report_port_skew $pins "after the step"
  return [lsort -unique $changed]
}
