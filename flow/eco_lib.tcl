# Procedures and loading shared by the two sessions of the post-route repair (eco.tcl, eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl

proc eco_load { odb sdc } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $odb
  log_cmd read_sdc $sdc
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set ::block [ord::get_db_block]
}

# Extraction of the routed wires. It leaves the wires in a form that the detailed router cannot read back
# (DRT-1010, a non-orthogonal wire, seen in a trial), so it runs only after the database is written.
proc eco_extract { tag } {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  log_cmd write_spef $spef
  read_eco_spef $spef
}

# A SPEF read for every corner: one read only once left the fast corner's hold off.
proc read_eco_spef { spef } {
  if { [env_var_exists_and_non_empty CORNERS] } {
    foreach corner $::env(CORNERS) {
      log_cmd read_spef -corner $corner $spef
    }
  } else {
    log_cmd read_spef $spef
  }
}

proc eco_figures { tag } {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  puts "eco $tag: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    endpoints failing"
  puts "eco $tag: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations, [llength [$::block getInsts]] instances"
}

# Pins, masters and places of every signal net, to find the nets that the repair touched.
proc eco_net_keys { } {
  set keys [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set key {}
    foreach it [$net getITerms] {
      set inst [$it getInst]
      lappend key "[$inst getName]/[[$it getMTerm] getName]\
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bt [$net getBTerms] {
      lappend key [$bt getName]
    }
    dict set keys [$net getName] [lsort $key]
  }
  return $keys
}

# The routed database's own guides, which its wires follow. The detailed router reads the guides of every
# net, and a wire that leaves its net's guides is broken up (1,370 violations in a trial with new guides).
proc eco_save_guides { } {
  set guides [dict create]
  foreach net [$::block getNets] {
    set list {}
    foreach g [$net getGuides] {
      set b [$g getBox]
      lappend list [list [$g getLayer] [$g getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
        [$g isCongested] [$g isConnectedToTerm] [$g isJumper]]
    }
    dict set guides [$net getName] $list
  }
  return $guides
}

proc eco_restore_guides { net list } {
  $net clearGuides
  foreach g $list {
    lassign $g layer via_layer x0 y0 x1 y1 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# Hold margin at the ports. The flow's SDC gives each port one reference pin for every corner, while
# sign-off picks the pin at the mean arrival of each corner in a session of its own: in run 23 the two
# differed by about 0.04 ns at the typical and fast corners, and an input held by 0.02 ns in the round's
# own timing missed by 0.02 and 0.07 ns at sign-off. Each minimum port delay of the SDC is set again here,
# less the margin, so that the round's hold repair keeps that much in hand at the ports. The margin lives
# only in the round's session: the SDC that the database is signed off with is the flow's.
proc eco_port_hold_margin { sdc margin } {
  if { $margin == 0 } {
    return
  }
  set f [open $sdc]
  set count 0
  foreach line [split [read $f] "\n"] {
    if { [regexp {^(set_(?:input|output)_delay)\s+(\S+)\s+(.*\s-min\s.*)$} $line -> command value rest] } {
      eval $command [expr { $value - $margin }] $rest
      incr count
    }
  }
  close $f
  if { $count == 0 } {
    error "eco: no minimum port delay found in $sdc"
  }
  puts "eco: $count minimum port delays set $margin ns earlier for the hold repair"
}

# Worst slew at a pin at one corner, rise or fall.
proc eco_pin_slew { pin corner } {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 4]
      if { $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

# Clock pins of registers and macros whose slew at the typical corner is over the limit. Cause in run 23:
# a tree net whose driver sits north of the event-buffer column and whose loads sit south of it; the tree
# builder estimates the wire straight across the SRAM, and the router takes it round through the west street
# (1.3 mm for 0.45 mm between the pins, 301 ps at u_bist/sram_din[39]/CLK against sign-off's 150). Each such
# net gets one buffer beside its slow sinks, which then see the buffer's edge; the buffer's input stays on
# the long wire. Returns the nets whose pins changed.
proc eco_clock_sink_buffers { corner limit cell } {
  set changed {}
  set sinks {}
  set pins [get_pins -quiet [all_registers -edge_triggered -clock_pins]]
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        if { [get_property $pin is_register_clock] } {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    set slew [eco_pin_slew $pin $corner]
    if { $slew > $limit } {
      lappend sinks [list [get_full_name $pin] $slew]
    }
  }
  puts "eco: [llength $pins] register and macro clock pins read at $corner"
  set by_net [dict create]
  foreach entry $sinks {
    lassign $entry name slew
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    dict lappend by_net $net $name
    puts "eco: clock pin $name at [format %.3f $slew] ns ($corner) on $net"
  }
  # The slow pins of a net are taken in groups within 50 um of each group's first pin, so that a buffer
  # stands beside its pins: after the first round's port step one net reached six BIST pin registers
  # 860 um apart (run 30), and a buffer at their centre would have left long wires behind it.
  set groups {}
  dict for {net pins} $by_net {
    set seeds {}
    set members [dict create]
    foreach name $pins {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok x y
      if { !$ok } {
        lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
      }
      set placed 0
      foreach seed $seeds {
        lassign $seed index sx sy
        if { abs($x - $sx) + abs($y - $sy) <= 50 * [$::block getDbUnitsPerMicron] } {
          dict lappend members $index $name
          set placed 1
          break
        }
      }
      if { !$placed } {
        set index [llength $seeds]
        lappend seeds [list $index $x $y]
        dict lappend members $index $name
      }
    }
    dict for {index group} $members {
      lappend groups $net $group
    }
  }
  # the round's name keeps the names of a later round's buffers apart from the first round's
  set variant [expr { [info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "eco" }]
  set index 0
  foreach {net pins} $groups {
    set xs 0
    set ys 0
    foreach name $pins {
      set it [sta::sta_to_db_pin [get_pins $name]]
      lassign [$it getAvgXY] ok x y
      if { !$ok } {
        set box [[$it getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
    }
    set n [llength $pins]
    set x [expr { $xs / $n / 1000.0 }]
    set y [expr { $ys / $n / 1000.0 }]
    log_cmd insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name eco_clk_sink_${variant}_$index -net_name eco_clk_sink_net_${variant}_$index
    lappend changed $net
    incr index
  }
  puts "eco: [llength $sinks] clock pins over [format %.3f $limit] ns at $corner, $index buffers"
  return $changed
}

# Hold margin at the SRAMs. Their data and BIST inputs need up to 0.38 ns of hold at the fast corner, and in
# a trial round on run 23's database four of them that the round held by 0.095 ns or more read between
# -0.002 and +0.01 ns at sign-off, behind repeaters that the round's slew repair had put on long nets. A
# hold uncertainty on the SRAMs' clock pins, for the round's session only, keeps that margin in hand there.
# It replaces the clocks' own hold uncertainty at those pins, so it is given in full.
proc eco_macro_hold_uncertainty { uncertainty } {
  if { $uncertainty eq "" } {
    return
  }
  set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
  if { [llength $pins] == 0 } {
    error "eco: no SRAM clock pins found"
  }
  set_clock_uncertainty -hold $uncertainty $pins
  puts "eco: hold uncertainty $uncertainty ns at [llength $pins] SRAM clock pins"
}

# Sizes of each cell family in the kit, by the number that ends the master's name (sg13g2_buf_4)
proc eco_family_sizes { } {
  if { [info exists ::eco_families] } {
    return
  }
  set ::eco_families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(.*)_(\d+)$} [$master getName] -> stem size] } {
        dict lappend ::eco_families $stem $size
      }
    }
  }
}

# The next size up (step 1) or down (step -1) of an instance's master, or "" where the family has none or
# where that master has no Liberty cell of the same function and pins, or must not be used.
proc eco_step_master { cell step } {
  eco_family_sizes
  set inst [sta::sta_to_db_inst $cell]
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*)_(\d+)$} $name -> stem size] } {
    return ""
  }
  set sizes [lsort -integer -unique [dict get $::eco_families $stem]]
  set index [expr { [lsearch -exact $sizes $size] + $step }]
  if { $index < 0 || $index >= [llength $sizes] } {
    return ""
  }
  set target ${stem}_[lindex $sizes $index]
  set master [[ord::get_db] findMaster $target]
  set lib_cells [get_lib_cells -quiet */$target]
  if { $master eq "NULL" || [llength $lib_cells] == 0 } {
    return ""
  }
  set lib_cell [lindex $lib_cells 0]
  if { [get_property $lib_cell dont_use]
       || ![sta::equiv_cells [get_property $cell liberty_cell] $lib_cell] } {
    return ""
  }
  return $master
}

# Cells that the sizing steps leave alone: registers, latches, clock gates, macros, fillers, and every cell
# with a pin in a clock network. Ties have no input, so no path runs through one.
proc eco_sizable { cell } {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master isSequential] || [$master getType] ne "CORE"
       || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"
       || [get_property $cell is_clock_gate] || [get_property $cell is_macro]
       || [get_property $cell is_memory] } {
    return 0
  }
  foreach pin [get_pins -of_objects $cell] {
    if { [sta::is_clock $pin] || [get_property $pin is_register_clock] } {
      return 0
    }
  }
  return 1
}

# Worst slack of the paths through a pin at one corner, or 1e30 where no path passes.
proc eco_slack_through { pin min_max corner } {
  set ends [find_timing_paths -through $pin -path_delay $min_max -scenes $corner -sort_by_slack]
  if { [llength $ends] == 0 } {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}

proc eco_endpoint_slack { pin corner } {
  set ends [find_timing_paths -to $pin -path_delay max -scenes $corner -sort_by_slack]
  if { [llength $ends] == 0 } {
    error "eco: no setup path to [get_full_name $pin] at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

# Drivers of the nets at a cell's inputs, whose load the cell's size changes.
proc eco_input_drivers { cell } {
  set drivers {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set iterator [$pin connected_pin_iterator]
    while { [$iterator has_next] } {
      set other [$iterator next]
      if { [$other is_driver] && ![$other is_hierarchical] } {
        lappend drivers $other
      }
    }
    $iterator finish
  }
  return $drivers
}

# Nets on a cell that carry parasitics read from a SPEF, counted once for each corner. A master swap must
# leave them all: the sizing steps time their swaps on the extraction and have no estimate to fall back on.
proc eco_extracted_nets { cell } {
  set drivers [concat [eco_input_drivers $cell] [get_pins -of_objects $cell -filter "direction == output"]]
  set count 0
  foreach scene [sta::scenes] {
    foreach driver $drivers {
      incr count [sta::parasitics_annotated $driver $scene]
    }
  }
  return $count
}

# Slew and capacitance violations at the pins of the nets on a cell, from the timer's own checks. The
# whole-design counts take about a second each on this block, too long to run after every swap. A net
# whose pins have no limit or no slew gives no report, but the cell's own pins always have both.
proc eco_limit_violations { cell } {
  set count 0
  set reported 0
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [$pin is_pwr_gnd] } {
      continue
    }
    sta::redirect_string_begin
    set failed [catch { report_check_types -max_slew -max_capacitance -net $net -max_count 1000 } message]
    set report [sta::redirect_string_end]
    if { $failed } {
      error "eco: slew and capacitance check of net [get_full_name $net]: $message"
    }
    if { [string match "*max slew*" $report] } {
      incr reported
    }
    incr count [regexp -all {\(VIOLATED\)} $report]
  }
  if { $reported == 0 } {
    error "eco: no slew check reported on the nets of [get_full_name $cell]"
  }
  return $count
}

# Combinational stages of a path that can be sized up, worst first: the cell delay on the path and the
# output slew at the corner, the cell, its output pin and the larger master.
proc eco_path_stages { end corner } {
  set stages {}
  set previous ""
  set previous_arrival 0
  foreach point [get_property $end points] {
    set pin [$point pin]
    set arrival [$point arrival]
    if { $previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]
         && ![$previous is_top_level_port] && [$pin instance] eq [$previous instance] } {
      set cell [$pin instance]
      if { [eco_sizable $cell] } {
        set master [eco_step_master $cell 1]
        if { $master ne "" } {
          set delay [sta::time_sta_ui [expr { $arrival - $previous_arrival }]]
          lappend stages [list $delay [eco_pin_slew $pin $corner] $cell $pin $master]
        }
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  return [lsort -real -decreasing -index 0 $stages]
}

# The sizing steps need setup paths, and the extraction on the nets of the worst one at each corner named.
# A net read from a SPEF counts as annotated at its corner, an estimated one does not. Returns the worst
# setup slack at the first corner.
proc eco_check_extraction { step corners } {
  set worst ""
  foreach name $corners {
    set scene [sta::find_scene $name]
    if { $scene eq "NULL" } {
      error "eco: $step: no corner $name"
    }
    set end [lindex [find_timing_paths -path_delay max -scenes $name -sort_by_slack] 0]
    if { $end eq "" } {
      error "eco: $step: no setup paths at $name"
    }
    if { $worst eq "" } {
      set worst [get_property $end slack]
    }
    set nets 0
    set annotated 0
    foreach point [get_property $end points] {
      set pin [$point pin]
      if { [$pin is_driver] } {
        incr nets
        incr annotated [sta::parasitics_annotated $pin $scene]
      }
    }
    if { $annotated == 0 } {
      error "eco: $step: none of the $nets nets of the worst setup path at $name has extracted parasitics"
    }
    puts "eco: $step: $annotated of the $nets nets of the worst setup path at $name extracted"
  }
  return $worst
}

# Setup endpoints below a margin at one corner, worst first.
proc eco_setup_endpoints { margin corner count } {
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -scenes $corner -slack_max $margin -group_path_count $count \
                 -sort_by_slack] {
    lappend endpoints [$end pin]
  }
  return $endpoints
}

# Setup repair by sizing on the timing that the round has read (with make eco3, sign-off's extraction of
# the database). The endpoints below the margin at the setup corner are taken worst first, and on each path
# the stage with the largest cell delay is swapped for the next size up. A swap is kept only if the
# endpoint gains, no path through the drivers of the cell's inputs falls below its old worst or the margin,
# hold through the cell and those drivers stays met at the hold corner (or loses nothing), and no slew or
# capacitance limit is newly broken. Otherwise the old master goes back and the next stage is tried. The
# search ends at limit swaps, or at five times as many trials.
proc eco_resize_from_paths { margin corner hold_corner limit } {
  set worst_before [eco_check_extraction "resize query" [list $corner $hold_corner]]
  set below_before [llength [eco_setup_endpoints $margin $corner 100000]]
  puts "eco: resize query: $below_before setup endpoints below $margin ns at $corner, worst $worst_before ns"

  set refused [dict create]
  set swaps 0
  set trials 0
  set stop "no candidate left"
  while { 1 } {
    if { $swaps >= $limit } {
      set stop "limit of $limit swaps"
      break
    }
    # a path end lives only until the next path search, so each endpoint's path is found again
    set endpoints [eco_setup_endpoints $margin $corner 100]
    if { [llength $endpoints] == 0 } {
      set stop "no endpoint below the margin"
      break
    }
    set swapped 0
    foreach endpoint $endpoints {
      set end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes $corner -sort_by_slack] 0]
      set slack [get_property $end slack]
      foreach stage [eco_path_stages $end $corner] {
        lassign $stage delay slew cell pin master
        set key "[get_full_name $cell] [$master getName]"
        if { $trials >= 5 * $limit } {
          break
        }
        if { [dict exists $refused $key] } {
          continue
        }
        incr trials
        set drivers [eco_input_drivers $cell]
        set driver_slacks {}
        foreach driver $drivers {
          lappend driver_slacks [list [eco_slack_through $driver max $corner] \
                                   [eco_slack_through $driver min $hold_corner]]
        }
        set hold [eco_slack_through $pin min $hold_corner]
        set violations [eco_limit_violations $cell]

        set extracted [eco_extracted_nets $cell]
        set inst [sta::sta_to_db_inst $cell]
        set old [$inst getMaster]
        $inst swapMaster $master
        if { [eco_extracted_nets $cell] != $extracted } {
          error "eco: resize query: swapping [get_full_name $cell] took the extracted parasitics off its nets"
        }
        set reason ""
        set after [eco_endpoint_slack $endpoint $corner]
        if { $after <= $slack } {
          set reason "endpoint at $after ns"
        }
        foreach driver $drivers before $driver_slacks {
          lassign $before setup_before hold_before
          set setup_after [eco_slack_through $driver max $corner]
          set hold_after [eco_slack_through $driver min $hold_corner]
          if { $reason eq "" && $setup_after < min($setup_before, $margin) } {
            set reason "[get_full_name $driver] from $setup_before to $setup_after ns"
          }
          if { $reason eq "" && $hold_after < min($hold_before, 0) } {
            set reason "hold at [get_full_name $driver] from $hold_before to $hold_after ns at $hold_corner"
          }
        }
        set hold_after [eco_slack_through $pin min $hold_corner]
        if { $reason eq "" && $hold_after < min($hold, 0) } {
          set reason "hold from $hold to $hold_after ns at $hold_corner"
        }
        set violations_after [eco_limit_violations $cell]
        if { $reason eq "" && $violations_after > $violations } {
          set reason "slew or capacitance violations at its nets from $violations to $violations_after"
        }
        if { $reason ne "" } {
          $inst swapMaster $old
          dict set refused $key 1
          puts "eco: resize refused [get_full_name $cell] [$old getName] to [$master getName]: $reason"
          continue
        }
        incr swaps
        puts "eco: resize [get_full_name $cell] [$old getName] to [$master getName]\
          at [get_full_name $endpoint], slack $slack to $after ns\
          (stage [format %.3f $delay] ns, slew [format %.3f $slew] ns)"
        set swapped 1
        break
      }
      if { $swapped || $trials >= 5 * $limit } {
        break
      }
    }
    if { !$swapped } {
      if { $trials >= 5 * $limit } {
        set stop "limit of $trials trials"
      }
      break
    }
  }

  set below [llength [eco_setup_endpoints $margin $corner 100000]]
  set worst [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  puts "eco: resize query: $swaps swaps, [dict size $refused] refused, stopped at $stop; setup endpoints\
    below $margin ns at $corner $below_before to $below, worst $worst_before to $worst ns"
  return $swaps
}

# Buffers one size down where every path through them has ample slack, for power. Pin slacks are the worst
# over the round's corners, at least as strict as the slow corner for setup and the fast one for hold.
# Buffers with no timed path through them (the scan chains in the func mode) are left alone. A swap is
# kept only if the paths through the buffer stay above both bounds, the paths through its input's driver
# above the hold bound (or lose nothing), and no slew or capacitance limit is newly broken. Hold is read
# again through the buffer itself because the SRAMs' hold times grow with the input slew.
proc eco_downsize_buffers { setup_bound hold_bound corner hold_corner } {
  eco_check_extraction downsize [list $corner $hold_corner]
  set count 0
  set checked 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"] {
    if { ![eco_sizable $cell] } {
      continue
    }
    set master [eco_step_master $cell -1]
    if { $master eq "" } {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    if { $setup >= 1e29 || $hold >= 1e29 || $setup < $setup_bound || $hold < $hold_bound } {
      continue
    }
    incr checked
    set drivers [eco_input_drivers $cell]
    set driver_holds {}
    foreach driver $drivers {
      lappend driver_holds [get_property $driver slack_min]
    }
    set violations [eco_limit_violations $cell]

    set extracted [eco_extracted_nets $cell]
    set inst [sta::sta_to_db_inst $cell]
    set old [$inst getMaster]
    $inst swapMaster $master
    if { [eco_extracted_nets $cell] != $extracted } {
      error "eco: downsize: swapping [get_full_name $cell] took the extracted parasitics off its nets"
    }
    set keep [expr { [get_property $output slack_max] >= $setup_bound
                     && [get_property $output slack_min] >= $hold_bound
                     && [eco_limit_violations $cell] <= $violations }]
    foreach driver $drivers before $driver_holds {
      if { [get_property $driver slack_min] < min($before, $hold_bound) } {
        set keep 0
      }
    }
    if { !$keep } {
      $inst swapMaster $old
      continue
    }
    incr count
    puts "eco: downsize [get_full_name $cell] [$old getName] to [$master getName],\
      setup $setup ns, hold $hold ns"
  }
  puts "eco: downsize: $count of $checked buffers with setup slack over $setup_bound ns and hold slack over\
    $hold_bound ns taken one size down"
  return $count
}

# Buffers of the port chains (flow/port_balance.tcl, eco_ports.tcl) and clock-pin buffers whose output net
# reaches an input slower than the limit at the corner are swapped for a stronger buffer; a swap keeps every
# net's wires, and the round legalises the swapped cells. Run 39's third round left a buf_2 at the end of a
# port chain driving four clock-pin buffers of BIST pin registers 480 um apart, at 0.325 ns at the typical
# corner, and those registers 0.66 ns after the mean clk latency at the slow corner.
proc eco_clock_drivers { corner limit master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: clock drivers: no master $master_name"
  }
  set weaker {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![regexp {(^|/)(port_delay_|eco_port_|eco_clk_sink_)} $name] } {
      continue
    }
    if { [lsearch -exact $weaker [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set cell [get_cells -quiet $name]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if { $cell eq "" || [llength $outputs] != 1 } {
      continue
    }
    set net [get_nets -quiet -of_objects $outputs]
    if { $net eq "" } {
      continue
    }
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr { max($worst, [eco_pin_slew $load $corner]) }]
    }
    if { $worst <= $limit } {
      continue
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster $master
    incr count
    puts [format "eco: clock driver %s %s to %s, its loads at %.3f ns (%s)" $name $old $master_name $worst $corner]
  }
  puts "eco: clock drivers: $count buffers over $limit ns at $corner swapped for $master_name"
  return $count
}
