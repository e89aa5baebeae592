# placement density on a coarse grid: cell area over the free row area of each bin, in percent
read_db $::env(TPP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns 10
set rows 5
set bin_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set bin_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set used($i,$j) 0.0
    set blocked($i,$j) 0.0
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set macro [expr {[[$inst getMaster] getType] eq "BLOCK"}]
  for {set i 0} {$i < $columns} {incr i} {
    set x0 [expr {[$core xMin] + $i * $bin_width}]
    set dx [overlap [$box xMin] [$box xMax] $x0 [expr {$x0 + $bin_width}]]
    if {$dx == 0} {
      continue
    }
    for {set j 0} {$j < $rows} {incr j} {
      set y0 [expr {[$core yMin] + $j * $bin_height}]
      set dy [overlap [$box yMin] [$box yMax] $y0 [expr {$y0 + $bin_height}]]
      if {$macro} {
        set blocked($i,$j) [expr {$blocked($i,$j) + $dx * $dy}]
      } else {
        set used($i,$j) [expr {$used($i,$j) + $dx * $dy}]
      }
    }
  }
}
puts [format "bins of %.0f x %.0f um, north row first" [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}]]
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
  set line ""
  for {set i 0} {$i < $columns} {incr i} {
    set free [expr {$bin_width * $bin_height - $blocked($i,$j)}]
    if {$free < 0.05 * $bin_width * $bin_height} {
      append line [format "%6s" "--"]
    } else {
      append line [format "%6.0f" [expr {100.0 * $used($i,$j) / $free}]]
    }
  }
  puts $line
}
