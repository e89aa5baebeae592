# unit, kind and clock class of every instance, for scripts/power_breakdown.py
read_db $::env(TPP_ODB)
set block [ord::get_db_block]

proc repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A repeater belongs to the tree when a clock sink lies below it. The tree builder's dummy loads
# (clkload) drive nothing, so an unloaded repeater on a clock net counts as well.
proc follow {net gated} {
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[repeater $master]} {
      if {[info exists ::tree($inst)]} {
        continue
      }
      set ::tree($inst) 0
      set out [output_net $inst]
      if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] < 2 || [follow $out $gated]} {
        set ::tree($inst) 1
        set reached 1
      }
    } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
      set ::clock_class($inst) [expr {$gated ? "gated" : "free"}]
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk ne "NULL"} {
        follow $gclk 1
      }
      set reached 1
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master] && $pin in {CLK GATE GATE_N}} {
      set ::clock_class($inst) [expr {$gated ? "gated" : "free"}]
      set reached 1
    } elseif {[string match RM_IHPSG13_* $master] && [string match *CLK $pin]} {
      set reached 1
    }
  }
  return $reached
}

foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 970 "clock port $port is missing or unconnected"
  }
  if {![follow [$bterm getNet] 0]} {
    utl::error FLW 971 "clock port $port reaches no clock pin"
  }
}

# names the resizer gives to the buffers it adds, within a unit's hierarchy or at the top level
set prefixes {
  wire wire
  max_length wire
  fanout fanout
  hold hold
  load_slew repair
  max_cap repair
  split setup
  rebuffer setup
  input port
  output port
}

# units are the first hierarchy levels of the synthesised cells
set units {}
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[string first / $plain] > 0 && ![repeater [[$inst getMaster] getName]]} {
    dict set units [lindex [split $plain /] 0] 1
  }
}

# The tree builder names its buffers after the net they drive (clkbuf_4_9_0_u_fit_regfile/...), so
# such a buffer goes to the unit at the end of its first level, and a name of no unit to the top level.
proc unit_of {plain} {
  if {[string first / $plain] < 0} {
    return top
  }
  set first [lindex [split $plain /] 0]
  if {[dict exists $::units $first]} {
    return $first
  }
  set found top
  foreach unit [dict keys $::units] {
    set tail _$unit
    if {[string range $first end-[expr {[string length $tail] - 1}] end] eq $tail
        && ($found eq "top" || [string length $unit] > [string length $found])} {
      set found $unit
    }
  }
  return $found
}

set out [open $::env(TPP_OUT) w]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set plain [string map {\\ ""} $name]
  set unit [unit_of $plain]
  set clock -
  if {[string match RM_IHPSG13_* $master]} {
    set kind sram
  } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
    set kind clock_gate
    set clock [expr {[info exists clock_class($inst)] ? $clock_class($inst) : "other"}]
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    set kind flop
    set clock [expr {[info exists clock_class($inst)] ? $clock_class($inst) : "other"}]
  } elseif {[info exists tree($inst)] && $tree($inst)} {
    set kind clock_tree
  } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
    set kind physical
  } elseif {[repeater $master] && [regexp {^[^/]+_port_buffer$} $plain]} {
    set kind buffer_port
  } elseif {[repeater $master] && [regexp {^([A-Za-z][A-Za-z_]*?)_?\d+$} [lindex [split $plain /] end] -> prefix]} {
    set kind buffer_other
    if {[dict exists $prefixes $prefix]} {
      set kind buffer_[dict get $prefixes $prefix]
    }
  } else {
    set kind logic
  }
  puts $out [join [list $plain $master $unit $kind $clock] \t]
  dict incr counts "$kind $clock"
}
close $out

dict for {class count} $counts {
  puts [format "%-20s %7d" $class $count]
}
