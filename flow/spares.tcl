# Spare gates for metal-only ECOs, placed after detailed placement in clusters over the standard-cell area,
# so that every register outside the event-buffer column has a cluster within the reach (Manhattan distance).
# No cluster overlaps an SRAM keep-out, the event-buffer column with its channels, or a placement blockage.
# The spares are legalised with every design cell locked, so they take only free sites: placed ahead of the
# detailed placer, the clusters pushed filter lane 0's logic apart and the base missed setup by 2 ns (run 34).
# Every input is tied to the value that does not control its gate, so that a spare used with fewer inputs
# than it has still works, and no tie cell drives more than eight pins (the library's fanout limit). Outputs
# are left open.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cluster contents: master, count, pins tied high (all others low)
set spare_kinds {
  {sg13g2_inv_1 2 {}}
  {sg13g2_buf_2 1 {}}
  {sg13g2_buf_8 1 {}}
  {sg13g2_nand2_1 2 {A B}}
  {sg13g2_nand4_1 2 {A B C D}}
  {sg13g2_and2_1 1 {A B}}
  {sg13g2_nor2_1 2 {}}
  {sg13g2_nor4_1 1 {}}
  {sg13g2_or2_1 1 {}}
  {sg13g2_nor2b_1 1 {B_N}}
  {sg13g2_a21oi_1 1 {}}
  {sg13g2_a21o_1 1 {}}
  {sg13g2_o21ai_1 1 {B1}}
  {sg13g2_xor2_1 1 {}}
  {sg13g2_mux2_1 1 {}}
  {sg13g2_antennanp 2 {}}
}
set reach [expr {[info exists ::env(TPP_SPARE_REACH)] ? $::env(TPP_SPARE_REACH) : 200.0}]
set halo 10.0
set tie_fanout 8
set cluster_width 40.0
set cluster_height 16.0

# keep-outs
set keepouts {}
set column {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  if {[string match "u_event_buffer/*" [$inst getName]]} {
    if {$column eq {}} {
      set column [lindex $keepouts end]
    } else {
      lassign $column x0 y0 x1 y1
      lassign [lindex $keepouts end] a0 b0 a1 b1
      set column [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
}
if {$column eq {}} {
  utl::error FLW 930 "no event-buffer SRAM found"
}
lappend keepouts $column
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc inside {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Registers outside the event-buffer column, counted in bins. The column's channels are SRAM pin space and
# get no spares, so their registers are served from the streets beside them.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set bin 50.0
set bins_x [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set bins_y [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend registers [list [$inst getName] $x $y [inside $x $y [list $column] 0]]
  if {![lindex $registers end 3]} {
    set key [expr {int(($x - $core_x0) / $bin)}],[expr {int(($y - $core_y0) / $bin)}]
    dict incr uncovered $key
  }
}

# candidate points at bin centres whose cluster stays clear of every keep-out
set candidates {}
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set x [expr {$core_x0 + ($i + 0.5) * $bin}]
    set y [expr {$core_y0 + ($j + 0.5) * $bin}]
    set x0 [expr {$x - $cluster_width / 2}]
    set x1 [expr {$x + $cluster_width / 2}]
    if {$x0 < $core_x0 || $x1 > $core_x1 || $y + $cluster_height > $core_y1} {
      continue
    }
    set clear 1
    foreach box $keepouts {
      lassign $box a0 b0 a1 b1
      if {$x1 > $a0 && $x0 < $a1 && $y + $cluster_height > $b0 && $y - $cluster_height < $b1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend candidates [list $i $j $x $y]
    }
  }
}

# Greedy cover: each new cluster goes where it reaches the most registers that no cluster reaches yet.
set span [expr {int($reach / $bin)}]
set points {}
while {[dict size $uncovered] > 0} {
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate i j x y
    set count 0
    dict for {key registers_in_bin} $uncovered {
      lassign [split $key ,] bi bj
      if {abs($bi - $i) + abs($bj - $j) <= $span} {
        incr count $registers_in_bin
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best $candidate
    }
  }
  if {$best_count == 0} {
    utl::error FLW 932 "[dict size $uncovered] register bins have no spare cluster within $reach um"
  }
  lassign $best i j x y
  lappend points [list $x $y]
  foreach key [dict keys $uncovered] {
    lassign [split $key ,] bi bj
    if {abs($bi - $i) + abs($bj - $j) <= $span} {
      dict unset uncovered $key
    }
  }
}

# cells of each cluster
set row_height 3.78
set site_width 0.48
set tie_high [$db findMaster sg13g2_tiehi]
set tie_low [$db findMaster sg13g2_tielo]
set cluster 0
set spare_count 0
set tie_count 0
foreach point $points {
  lassign $point cx cy
  set x [expr {$cx - $cluster_width / 2}]
  set y [expr {$core_y0 + round(($cy - $core_y0) / $row_height) * $row_height}]
  set x_start $x
  set high_pins {}
  set low_pins {}
  set cells {}
  foreach kind $spare_kinds {
    lassign $kind master_name count high
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 931 "no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set kind_name [string map {sg13g2_ {}} $master_name]
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind_name}_$index"]
      lappend cells $inst
      incr spare_count
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[lsearch -exact $high [$mterm getName]] >= 0} {
          lappend high_pins [$inst findITerm [$mterm getName]]
        } else {
          lappend low_pins [$inst findITerm [$mterm getName]]
        }
      }
    }
  }

  # ties, eight pins each
  foreach {tie_master pins label} [list $tie_high $high_pins hi $tie_low $low_pins lo] {
    set tie_index 0
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie${label}_$tie_index"]
      lappend cells $tie
      incr tie_count
      set net [odb::dbNet_create $block "spare_${cluster}_${label}_$tie_index"]
      foreach mterm [$tie_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          [$tie findITerm [$mterm getName]] connect $net
        }
      }
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr tie_index
    }
  }

  # rows of cells around the point; legalisation moves them onto free sites
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$x + $width > $x_start + $cluster_width} {
      set x $x_start
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {round(round($x / $site_width) * $site_width * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  puts [format "spare cluster %2d at (%.1f, %.1f): %d cells" $cluster $cx $cy [llength $cells]]
  incr cluster
}
puts "spares: $spare_count gates and diodes in $cluster clusters, $tie_count tie cells"

# distance from each register to its nearest cluster
set worst 0.0
set worst_name ""
set column_worst 0.0
foreach register $registers {
  lassign $register name x y in_column
  set nearest 1e9
  foreach point $points {
    lassign $point cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$in_column} {
    set column_worst [expr {max($column_worst, $nearest)}]
  } elseif {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
puts [format "spares: farthest register outside the event-buffer column %.0f um from a cluster (%s)" $worst $worst_name]
puts [format "spares: farthest register in the event-buffer column %.0f um from a cluster" $column_worst]

# legalise the spares alone, every other cell locked, so that no design cell moves for them
set locked {}
foreach inst [$block getInsts] {
  if {![string match "spare_*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Supplies for the spares and for this stage's port and repair buffers, then dont_touch on the spares, since
# global_connect skips dont_touch instances.
global_connect
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {($sig eq "POWER" || $sig eq "GROUND") && [$iterm getNet] eq "NULL"} {
        utl::error FLW 933 "spare [$inst getName] pin [[$iterm getMTerm] getName] has no supply"
      }
    }
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match "spare_*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
