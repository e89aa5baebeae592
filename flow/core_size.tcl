# core sized from the synthesized area: cells and SRAMs fill 56% of it at an outline of 2:1
set target_utilization 0.56
set core_margin 10.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count cells without the synthesis buffers, which the floorplan removes anyway
remove_buffers

# the scan clock gates are a dont-use cell, so keep the instances that the rtl places
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set_dont_touch [$inst getName]
  }
}

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set core_width [expr {round(sqrt(2.0 * $core_area) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

puts "core size: cells $cell_area um2 (synthesis buffers removed) + SRAMs $sram_area um2"
puts [format "core size: (%.0f + %.0f) / %.2f = %.0f um2" $cell_area $sram_area $target_utilization $core_area]
puts [format "core size: width sqrt(2 x %.0f) = %.2f um, height %.2f um (%d rows of %.2f um)" \
  $core_area $core_width $core_height [expr {round($core_height / $row_height)}] $row_height]
puts [format "core size: utilization %.4f, aspect %.3f" \
  [expr {($cell_area + $sram_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

# event-buffer column: four 256x64 SRAMs, two 150 um channels and a 20 um gap
set column_height [expr {4 * 118.78 + 2 * 150.0 + 20.0}]
if {$core_height < $column_height + 100.0} {
  utl::error FLW 901 "core height $core_height um leaves no room under the event-buffer column ($column_height um)"
}

# kept in the database for the floorplan check
odb::dbDoubleProperty_create $block tpp_synth_cell_area $cell_area
odb::dbDoubleProperty_create $block tpp_target_utilization $target_utilization

set ::env(CORE_AREA) [list $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 \
  [expr {2 * $core_margin + $core_width}] [expr {2 * $core_margin + $core_height}]]
