# Port registers of clk and their clock arrivals, for flow/post_cts.tcl. Sign-off holds every port register
# within 0.5 ns of the mean clk latency. Without latency balancing the registers behind gates with trees of
# their own pull that mean late, and the port registers on the free tree stay early (run 27: 0.864 ns).

proc port_register_cell { inst } {
  if { [[$inst getMaster] isBlock] || [string match "*gcp*" [[$inst getMaster] getName]] } {
    return 0
  }
  return [expr { [$inst findITerm CLK] ne "NULL" }]
}

proc clk_register_pin { inst } {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if { $pin eq "" || [string match "*pclk*" [get_full_name [get_nets -of_objects $pin]]] } {
    return ""
  }
  return $pin
}

# registers reached from an input through logic alone, or reaching an output so; APB, scan and reset ports
# belong to other clocks or modes
proc port_registers { } {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    if { [regexp {^(clk|pclk|scan_en|test_mode|scan_in|scan_out|rst_n|presetn|p(addr|sel|enable|write|wdata|rdata|ready|slverr))} $name] } {
      continue
    }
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

proc clk_mean_latency { } {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![port_register_cell $inst] } {
      continue
    }
    set pin [clk_register_pin $inst]
    if { $pin ne "" } {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

proc report_port_skew { pins label } {
  set mean [clk_mean_latency]
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "port skew %s: %d port registers from %.3f to %.3f ns, mean clk latency %.3f ns, worst %.3f ns" \
          $label [llength $pins] $low $high $mean [expr { max($mean - $low, $high - $mean) }]]
  return $mean
}

# The early port registers of each clock net get one chain of buffers in front of them, as many stages as
# bring the net's earliest one to the target.
proc delay_early_port_registers { pins target stage_delay cell } {
  set groups [dict create]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival < $target - $stage_delay / 2 } {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains 0
  set buffers 0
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
    set driven $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $cell -net [get_nets $driven] -load_pins $loads -location $location \
        -buffer_name port_delay_${chains}_$stage -net_name port_delay_net_${chains}_$stage
      set driven [get_full_name [get_nets -of_objects [lindex $loads 0]]]
      [$block findNet $driven] setSigType CLOCK
      incr buffers
    }
    incr chains
  }
  puts "port skew: $buffers buffers in front of port registers on $chains clock nets"
}
