# holds the hand-off views to the database they were written from; exits 1 on any failure
set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(TPP_VIEWS)
set corners {slow typ fast}

# the first few names of a list, for a report line
proc names {list} {
  if {[llength $list] == 0} {
    return none
  }
  return [join [lrange $list 0 9]][expr {[llength $list] > 10 ? " and [expr {[llength $list] - 10}] more" : ""}]
}

proc first_line {path} {
  set file [open $path]
  gets $file line
  close $file
  return $line
}

# the kit's cells at one corner, with the SRAMs' -55 C view for the fast one
proc read_cells {corner} {
  set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set conditions [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
  lassign $conditions cell_conditions sram_conditions
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_liberty $::platform/lib/sg13g2_stdcell_$cell_conditions.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_conditions.lib
  }
}

# sample ports of the arc check and the clock of each
set sample_ports {
  adc_row[0] clk
  ro_ready clk
  paddr[2] pclk
  pwdata[0] pclk
  ro_data[0] clk
  cand_valid clk
  prdata[0] pclk
  pready pclk
}
set sample_delay 1.0
set sample_load 0.020
set sample_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints views.sdc]

# The models are written for the 100 ps input edge of views.sdc, and their arcs have no transition axis,
# so both timings are taken at that edge.
set sample_transition [expr {[info exists ::env(TPP_TRANSITION)] ? $::env(TPP_TRANSITION) : 0.1}]

proc sample_constraints {} {
  global sample_ports sample_delay sample_load sample_transition sample_sdc
  read_sdc $sample_sdc
  set_propagated_clock [all_clocks]
  set_input_transition $sample_transition [all_inputs]
  set_load $sample_load [all_outputs]
  foreach {port clock} $sample_ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay $sample_delay -clock $clock [get_ports $port]
    } else {
      set_output_delay $sample_delay -clock $clock [get_ports $port]
    }
  }
}

# An input's figures are its worst setup and hold slack, an output's its latest and earliest arrival.
# Each comes with the delay of its path, which sets the limit of the comparison.
proc sample_timing {} {
  global sample_ports sample_delay
  set figures {}
  foreach {port clock} $sample_ports {
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    foreach min_max {max min} {
      if {$input} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $min_max]
      } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max]
      }
      set figure none
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {$input && ($figure eq "none" || $slack < [lindex $figure 0])} {
          set figure [list $slack [expr {$arrival - $sample_delay}]]
        } elseif {!$input && $figure eq "none"} {
          set figure [list $arrival $arrival]
        }
      }
      dict set figures $port $min_max $figure
    }
  }
  return $figures
}

if {$::env(TPP_CHECK) eq "flat"} {
  # times the plain netlist with one corner's parasitics at the sample ports, for the arcs check
  set corner $::env(TPP_CORNER)
  read_cells $corner
  read_verilog $views/tpp.v
  link_design tpp
  read_spef $views/tpp_$corner.spef
  sample_constraints
  set figures [sample_timing]
  set file [open $::env(TPP_FIGURES) w]
  puts $file $figures
  close $file
  exit
}

if {$::env(TPP_CHECK) eq "arcs"} {
  # times the model of one corner inside a wrapper at the sample ports and holds it to the flat timing
  set corner $::env(TPP_CORNER)
  set liberty tpp_$corner.lib
  set figures_path $::env(TPP_FIGURES)
  if {![file exists $figures_path]} {
    result 0 arcs "$liberty: no flat timing in $figures_path"
    exit 1
  }
  set file [open $figures_path]
  set flat [read $file]
  close $file

  # wrapper with the block's ports, taken from the plain netlist's module header
  set file [open $views/tpp.v]
  set declarations {}
  set names {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] > 0} {
      break
    }
  }
  close $file
  set file [file tempfile wrapper tpp_top.v]
  puts $file "module tpp_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  tpp u_tpp ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $file endmodule
  close $file

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef -library $views/tpp.lef
  read_liberty $views/$liberty
  read_verilog $wrapper
  file delete $wrapper
  link_design tpp_top
  # the crossing exceptions name registers inside the block, which the model has folded into its arcs
  suppress_message STA 349
  suppress_message STA 471
  sample_constraints
  set model [sample_timing]

  # The limit is 2% of the flat path delay and at least 10 ps. That leaves room for the load table's
  # interpolation and the rounding of the written values, and is far below the spread between corners.
  foreach {port clock} $sample_ports {
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    set ok 1
    set details {}
    foreach min_max {max min} label [expr {$input ? {setup hold} : {late early}}] {
      set model_figure [dict get $model $port $min_max]
      set flat_figure none
      if {[dict exists $flat $port $min_max]} {
        set flat_figure [dict get $flat $port $min_max]
      }
      if {$model_figure eq "none" || $flat_figure eq "none"} {
        set ok 0
        lappend details "$label model [lindex $model_figure 0] flat [lindex $flat_figure 0]"
        continue
      }
      lassign $model_figure model_value
      lassign $flat_figure flat_value path_delay
      set limit [expr {max(0.010, 0.02 * abs($path_delay))}]
      if {abs($model_value - $flat_value) > $limit} {
        set ok 0
      }
      lappend details [format "%s model %.3f flat %.3f limit %.3f" $label $model_value $flat_value $limit]
    }
    set quantity [expr {$input ? "slack against $clock" : "clock-to-output from $clock"}]
    result $ok arcs "$liberty $port: $quantity, [join $details {, }] ns"
  }
  puts "views_check arcs $liberty: $failures failures"
  exit [expr {$failures > 0}]
}

if {$::env(TPP_CHECK) eq "netlist"} {
  # links the netlists as the chip would, then annotates the plain one with each corner's parasitics
  set netlist $::env(TPP_NETLIST)
  read_cells slow
  read_lef -library $views/tpp.lef
  # the cells' supply pins are pg_pins in Liberty, so the timer warns on every supply connection
  suppress_message STA 201
  read_verilog $views/$netlist
  link_design tpp
  set block [ord::get_db_block]
  result [string match "// generated by scripts/views.tcl*" [first_line $views/$netlist]] stamp $netlist

  # ports against the abstract
  set supplies [string match "*_pg.v" $netlist]
  set expected {}
  foreach mterm [[[ord::get_db] findMaster tpp] getMTerms] {
    if {$supplies || [$mterm getSigType] ni {POWER GROUND}} {
      lappend expected [$mterm getName]
    }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    lappend found [$bterm getName]
  }
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  result [expr {[llength $missing] == 0 && [llength $extra] == 0}] netlist_ports \
    "$netlist: [llength $found] ports, missing [names $missing], not in the abstract [names $extra]"
  puts "  $netlist: [llength [$block getInsts]] instances"

  if {!$supplies} {
    foreach corner $corners {
      set spef $views/tpp_$corner.spef
      result [string match "// generated by scripts/views.tcl*" [first_line $spef]] stamp [file tail $spef]
      read_spef -name $corner $spef
      sta::redirect_string_begin
      report_parasitic_annotation -name $corner -report_unannotated
      set report [sta::redirect_string_end]
      # a port or a cell output that drives nothing (the tree's dummy loads) has no parasitics to annotate
      set unannotated {}
      set section ""
      foreach line [split $report \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
          continue
        }
        set name [string trim $line]
        if {$name eq ""} {
          continue
        }
        set port [$block findBTerm $name]
        if {$section eq "unannotated" && $port ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
          continue
        }
        set pin [$block findITerm $name]
        if {$section eq "unannotated" && $pin ne "NULL" && ([$pin getNet] eq "NULL"
            || [llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] == 1)} {
          continue
        }
        lappend unannotated $name
      }
      result [expr {[regexp {Found \d+ unannotated} $report] && [llength $unannotated] == 0}] parasitics \
        "tpp_$corner.spef: unannotated or partly annotated drivers [names $unannotated]"
    }
  }
  puts "views_check $netlist: $failures failures"
  exit [expr {$failures > 0}]
}

read_db $::env(TPP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    lappend ports [$bterm getName]
  }
}

# abstract
set lef $views/tpp.lef
result [string match "# generated by scripts/views.tcl*" [first_line $lef]] stamp tpp.lef
read_lef -library $lef
set master [[ord::get_db] findMaster tpp]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] lef_size \
  [format "%.2f x %.2f um, die %.2f x %.2f um" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
set missing {}
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $shapes] ne [lsort $abstract] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend moved $name
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
result [expr {[llength $missing] == 0 && [llength $extra] == 0}] lef_ports \
  "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports, missing [names $missing],\
  extra [names $extra]"
result [expr {[llength $moved] == 0}] lef_shapes "pins unlike the layout: [names $moved]"
set off_layer {}
foreach name $supplies {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    continue
  }
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr count
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend off_layer $name
      }
    }
  }
  puts "  $name: $count shapes"
  if {$count == 0} {
    lappend off_layer $name
  }
}
result [expr {[llength $supplies] > 0 && [llength $off_layer] == 0}] lef_supply_pins \
  "[join $supplies] on TopMetal1, otherwise [names [lsort -unique $off_layer]]"

# timing models
set conditions {slow {1.08 125.0} typ {1.2 25.0} fast {1.32 -40.0}}
set delays {}
foreach corner $corners {
  set liberty $views/tpp_$corner.lib
  result [string match "/\* generated by scripts/views.tcl*" [first_line $liberty]] stamp tpp_$corner.lib
  read_liberty $liberty

  set file [open $liberty]
  set text [read $file]
  close $file
  set pin ""
  set pg_pins {}
  set directions {}
  set clocks {}
  set arcs {}
  set related {}
  set type ""
  set clock_to_output 0.0
  set outputs 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set directions $pin ""
    } elseif {[regexp {^\s*pg_pin\("([^"]+)"\)} $line -> name]} {
      lappend pg_pins $name
      set pin ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
      dict set directions $pin $direction
    } elseif {$pin ne "" && [regexp {^\s*clock : true;} $line]} {
      lappend clocks $pin
    } elseif {$pin ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
      lappend related $clock
    } elseif {$pin ne "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
      dict lappend arcs $pin $type
    } elseif {$type eq "rising_edge" && [regexp {^\s*values\("([-0-9.]+)} $line -> delay]} {
      set clock_to_output [expr {$clock_to_output + $delay}]
      incr outputs
      set type ""
    }
  }
  dict set delays $corner [expr {$outputs ? $clock_to_output / $outputs : 0}]
  set missing {}
  foreach name $ports {
    if {![dict exists $directions $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $directions] {
    if {$name ni $ports} {
      lappend extra $name
    }
  }
  result [expr {[llength $missing] == 0 && [llength $extra] == 0}] lib_ports \
    "tpp_$corner.lib: [dict size $directions] pins for [llength $ports] ports, missing [names $missing],\
    extra [names $extra]"
  result [expr {[lsort $pg_pins] eq [lsort $supplies]}] lib_supply_pins "tpp_$corner.lib: pg_pins [join $pg_pins]"
  set unclocked {}
  foreach name [lsort -unique $related] {
    if {$name ni $clocks} {
      lappend unclocked $name
    }
  }
  result [expr {[llength $clocks] > 0 && [llength $unclocked] == 0}] lib_clocks \
    "tpp_$corner.lib: clock pins [join $clocks], arcs related to other pins [names $unclocked]"
  set bare_outputs {}
  set bare_inputs {}
  dict for {name direction} $directions {
    if {[dict exists $arcs $name]} {
      continue
    }
    if {$direction eq "output"} {
      lappend bare_outputs $name
    } else {
      lappend bare_inputs $name
    }
  }
  set count 0
  dict for {name types} $arcs {
    incr count [llength $types]
  }
  result [expr {$count > 0 && [llength $bare_outputs] == 0}] lib_arcs \
    "tpp_$corner.lib: $count arcs, outputs without an arc [names $bare_outputs]"
  puts "  tpp_$corner.lib: inputs without an arc: [names $bare_inputs]"
  set voltage none
  set temperature none
  regexp {nom_voltage\s*:\s*([-0-9.]+);} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+);} $text -> temperature
  lassign [dict get $conditions $corner] want_voltage want_temperature
  result [expr {[string is double -strict $voltage] && [string is double -strict $temperature] && \
    $voltage == $want_voltage && $temperature == $want_temperature}] lib_conditions \
    "tpp_$corner.lib: $voltage V, $temperature C"
}

# each session must have had its own corner alone, or the fast model carries the slow clock-to-output
lassign [dict values $delays] slow typ fast
result [expr {$slow > $typ && $typ > $fast && $fast > 0}] lib_corner_order \
  [format "mean clock-to-output %.3f, %.3f, %.3f ns (slow, typ, fast)" $slow $typ $fast]

# pin order
set csv [open $views/tpp_pins.csv]
set header [gets $csv]
set listed {}
set bad_rows {}
set last {}
while {[gets $csv line] >= 0} {
  lassign [split $line ,] edge order name layer x y
  if {$edge ni {west north east south area} || ![string is integer -strict $order] || \
    ![string is double -strict $x] || ![string is double -strict $y] || \
    [$block findBTerm $name] eq "NULL" || [[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    lappend bad_rows $line
    continue
  }
  if {![dict exists $last $edge]} {
    dict set last $edge 0
  }
  if {$order != [dict get $last $edge] + 1} {
    lappend bad_rows $line
  }
  dict set last $edge $order
  dict incr listed $name
}
close $csv
set wrong {}
foreach name $ports {
  if {![dict exists $listed $name] || [dict get $listed $name] != 1} {
    lappend wrong $name
  }
}
foreach name $supplies {
  if {![dict exists $listed $name]} {
    lappend wrong $name
  }
}
result [expr {$header eq "edge,order,port,layer,x,y" && [llength $bad_rows] == 0 && [llength $wrong] == 0}] \
  pin_order "[dict size $listed] ports listed, bad rows [names $bad_rows], not listed once [names $wrong]"

puts "views_check: $failures failures"
exit [expr {$failures > 0}]
