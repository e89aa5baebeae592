# Reset trees and slow clock nets for the post-route repair (flow/eco.tcl, TPP_ECO_TREES=1; the reset
# trees alone with TPP_ECO_TREES=reset).

# The reset trees. The flow's fan-out repair builds them of buf_1 and buf_2 cells, ten levels deep from the
# reset synchroniser, and the timing repair leaves recovery paths alone: run 13 missed recovery by 0.84 ns
# at 535 registers through such a chain. Every buf_1 and buf_2 that drives toward a RESET_B pin becomes a
# buf_4; the repair below then sees the new loads.
proc eco_reset_buffers { } {
  set found [dict create]
  set todo {}
  foreach inst [$::block getInsts] {
    set it [$inst findITerm RESET_B]
    if { $it ne "NULL" && [$it getNet] ne "NULL" } {
      lappend todo [$it getNet]
    }
  }
  set seen [dict create]
  while { [llength $todo] > 0 } {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach it [$net getITerms] {
      if { ![$it isOutputSignal] } {
        continue
      }
      set inst [$it getInst]
      if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      dict set found [$inst getName] [[$inst getMaster] getName]
      set input [$inst findITerm A]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        lappend todo [$input getNet]
      }
    }
  }
  return $found
}

set resized 0
dict for {name master} [eco_reset_buffers] {
  if { $master eq "sg13g2_buf_1" || $master eq "sg13g2_buf_2" } {
    replace_cell $name sg13g2_buf_4
    incr resized
  }
}
puts "eco: $resized reset-tree buffers sized up to buf_4"

# Clock nets that detour around the SRAMs. In run 13, 26 tree nets reached some of their loads with over
# 0.25 ns of slew at the slow corner (up to 0.94 ns), which made a leaf buffer 0.85 ns slow, put the BIST
# read-word registers 0.62 ns after the port registers' mean, and left a register clock pin at 581 ps at
# the typical corner. A repeater at the far loads' centre drives them.
# In run 17 (eco9) the repeaters, placed at the far loads' centre and legalised up to 158 um away, moved
# clock arrivals that the repair had judged on estimates: sign-off read -2.99 ns of setup in a filter lane
# and -0.18 ns of hold on the BIST read word's scan path. TPP_ECO_TREES=reset leaves them out.
set repeaters 0
if { ![env_var_equals TPP_ECO_TREES reset] } {
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set far {}
    set x 0
    set y 0
    foreach it [$net getITerms] {
      if { [$it isOutputSignal] } {
        continue
      }
      set pin [get_pins -quiet [$it getName]]
      if { $pin eq "" || [get_property $pin slew_max_rise] <= 0.25 } {
        continue
      }
      lappend far [$it getName]
      set location [[$it getInst] getLocation]
      set x [expr { $x + [lindex $location 0] }]
      set y [expr { $y + [lindex $location 1] }]
    }
    if { [llength $far] == 0 } {
      continue
    }
    set count [llength $far]
    set um [expr { double([$::block getDbUnitsPerMicron]) }]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $far \
      -location [list [expr { $x / $count / $um }] [expr { $y / $count / $um }]] \
      -buffer_name eco_clkrep_$repeaters -net_name eco_clknet_$repeaters
    incr repeaters
  }
  puts "eco: $repeaters clock repeaters"
}
