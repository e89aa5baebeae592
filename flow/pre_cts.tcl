# The tree builder must reconnect the clock gates' inputs, which dont_touch forbids. Nothing after
# this point removes a gate.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    unset_dont_touch [$inst getName]
  }
}

# The processing gates stand at the centre of their registers, so that the tree reaches each gate late
# and builds only a short branch below it.
set block [ord::get_db_block]
foreach unit {cluster hit0 hit1 regfile selector} {
  set gate [$block findInst u_${unit}_gate/u_cell]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts [format "clock gate u_%s_gate: %d sinks, moved to (%.1f, %.1f)" $unit $count \
    [expr {$sum_x / $count / double([$block getDbUnitsPerMicron])}] \
    [expr {$sum_y / $count / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# Gated nets of eight registers or fewer get no tree, so the gate drives its registers directly and they are
# clocked a gate delay after the free registers. A tree of three buffers under each such gate put them
# about 0.5 ns later, and every input they take from a pin needed that much hold delay (run 26).
set small_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads <= 8} {
    lappend small_nets [$net getName]
  }
}
puts "clock gates driving eight registers or fewer, built without a tree: [llength $small_nets]"
set_cts_config -skip_nets $small_nets
