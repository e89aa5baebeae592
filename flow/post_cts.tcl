# clock nets over the fan-out limit
# The builder leaves the root net of a few gated trees driving 16 branches (u_config/select_clk and the
# readout skid word in run 26), over the library's fan-out limit of 8. The loads of such a net are split by
# position into groups of at most eight, each behind a buf_8 at the group's centre.
set clock_splits 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] -load_pins $pins \
      -location $location -buffer_name clksplit_$clock_splits -net_name clksplit_net_$clock_splits
    [[lindex $group 0 0] getNet] setSigType CLOCK
    incr clock_splits
  }
  puts [format "clock net %s: %d loads split over %d buffers" [$net getName] [llength $loads] $groups]
}

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
set ::tpp_scan_replaced 1
read_sdc $::env(TPP_SDC)
estimate_parasitics -placement

# reset trees up to buf_4 before the repair and the router see them (flow/reset_tree.tcl)
source [file dirname [info script]]/reset_tree.tcl
puts "post_cts: [size_reset_tree] reset-tree buffers sized up to buf_4"
# the sized cells' nets must be estimated again before any buffer goes in (EST-0104 otherwise)
estimate_parasitics -placement

# port skew
# buf_2 gives about 0.105 ns a stage at the slow corner on these short nets; a target 0.15 ns under the
# mean leaves room for the mean to move with routing (0.1 ns from the tree to routing in run 27)
source [file dirname [info script]]/port_balance.tcl
set port_pins [port_registers]
set clk_mean [report_port_skew $port_pins "after the tree"]
delay_early_port_registers $port_pins [expr { $clk_mean - 0.15 }] 0.105 sg13g2_buf_2
detailed_placement
estimate_parasitics -placement
report_port_skew $port_pins "after the delays"

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# the tree's non-default rules
# With the port delay chains in place, global routing stopped on a gated tree's root net, which carries a
# rule of its own (GRT-0183, heap underflow, trial P of run 27). Clock nets are routed at the default rule.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# repair buffers get their supply pins
global_connect
