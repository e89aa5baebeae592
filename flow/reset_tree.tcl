# Reset trees. The flow's fan-out repair builds them of buf_1 and buf_2 cells, ten levels deep from the
# reset synchroniser, and the timing repair leaves recovery paths alone: run 13 missed recovery by 0.84 ns
# at 535 registers through such a chain. Every buf_1 and buf_2 that drives toward a RESET_B pin becomes a
# buf_4. Sourced by the tree stage (flow/post_cts.tcl), ahead of its timing repair, and by the post-route
# repair round (flow/eco_trees.tcl). In run 27 the first repair round sized 1,311 of them on the routed
# database, and the placement moves around them sent 8,156 nets back to the router; sized before global
# routing, they are routed once.

# the buffer instances of the reset trees, name to master, found from the RESET_B pins back to the drivers
proc reset_tree_buffers { } {
  set block [ord::get_db_block]
  set found [dict create]
  set todo {}
  foreach inst [$block getInsts] {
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

# sizes the reset trees' buf_1 and buf_2 up to buf_4, and returns how many
proc size_reset_tree { } {
  set resized 0
  dict for {name master} [reset_tree_buffers] {
    if { $master eq "sg13g2_buf_1" || $master eq "sg13g2_buf_2" } {
      replace_cell $name sg13g2_buf_4
      incr resized
    }
  }
  return $resized
}
