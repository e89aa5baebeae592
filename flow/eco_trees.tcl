# Reset trees and slow clock nets for the post-route repair (flow/eco.tcl, TPP_ECO_TREES=1; the reset
# trees alone with TPP_ECO_TREES=reset).

# The reset trees (flow/reset_tree.tcl). The flow sizes them after the tree, so that on its databases the
# round finds none left to size; it still sizes any that a database built otherwise has.
source [file dirname [info script]]/reset_tree.tcl
puts "eco: [size_reset_tree] reset-tree buffers sized up to buf_4"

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
