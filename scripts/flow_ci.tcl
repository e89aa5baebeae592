# placed-design gate: constraints complete and matching, SRAMs legal, every supply pin on its net
set failures 0
proc result {ok name detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name $detail"
  if {!$ok} {
    incr failures
  }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(TPP_ODB)

# the sdc as written, every object found
with_output_to_variable sdc_log {
  read_sdc $::env(TPP_SDC)
}
puts $sdc_log
set unmatched [regexp -all -line {^Warning: .*not found} $sdc_log]
result [expr {$unmatched == 0}] sdc_objects "$unmatched constraints match nothing"

# no unconstrained endpoint, unclocked register, loop or clock conflict
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_log
set warnings [regexp -all -line {^Warning: } $setup_log]
result [expr {$warnings == 0}] check_setup "$warnings warnings"

# the only inputs without an input delay are the clocks and the asynchronous resets
with_output_to_variable delay_log {
  check_setup -verbose -no_input_delay
}
set missing {}
foreach line [split $delay_log "\n"] {
  set port [string trim $line]
  if {[llength [get_ports -quiet $port]] == 1 && $port ni {clk pclk rst_n presetn}} {
    lappend missing $port
  }
}
result [expr {[llength $missing] == 0}] input_delays "inputs without a delay besides clocks and resets: $missing"

# SRAMs placed, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set legal [expr {[$inst isPlaced] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $legal macro_legal [$inst getName]
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    set p [$a getBBox]
    set q [$b getBBox]
    if {$a ne $b && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      incr overlaps
    }
  }
}
result [expr {$overlaps == 0}] macro_overlap "[expr {$overlaps / 2}] overlapping pairs"

# supply pins
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open] == 0}] supply_pins "[llength $open] unconnected, for example [lrange $open 0 4]"

puts "flow_ci: $failures failures"
exit [expr {$failures > 0}]
