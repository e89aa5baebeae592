# clock insertion delay and skew at every clock sink, functional mode, one corner (slow unless TPP_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner [expr {[info exists ::env(TPP_CORNER)] ? $::env(TPP_CORNER) : "slow"}]
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    # the kit's only fast view of the SRAMs
    set sram_corner fast_1p32V_m55C
  }
  default {
    utl::error FLW 952 "unknown corner $corner"
  }
}
puts "corner $corner"
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}
read_db $::env(TPP_ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(TPP_SPEF)]} {
  read_spef $::env(TPP_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc report_line {label pins} {
  if {[llength $pins] == 0} {
    utl::error FLW 950 "no clock pins for $label"
  }
  lassign [spread $pins] count low mean high
  puts [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high [expr {$high - $low}]]
  return $mean
}

# the first cell ahead of a clock pin that is not a buffer: a clock gate, or the port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_inv* [$master getName]]} {
      return [$master getName]
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return unknown
}

# sinks by kind, flops split by whether a clock gate drives their branch
puts [format "%-34s %6s %8s %8s %8s %8s" sinks count min mean max spread]
foreach clock {clk pclk} {
  set free {}
  set gated {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13* $name]} {
      lappend macros $pin
    } elseif {[string match sg13g2_slgcp* [clock_source [sta::sta_to_db_pin $pin]]]} {
      lappend gated $pin
    } else {
      lappend free $pin
    }
  }
  report_line "$clock registers on free branches" $free
  if {[llength $gated]} {
    report_line "$clock registers behind clock gates" $gated
  }
  if {[llength $macros]} {
    report_line "$clock SRAM clock pins" $macros
  }
}
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
report_line "clock gate inputs" [get_pins -of_objects $gates -filter "name == CLK"]

# each SRAM against the read-data capture registers beside it
puts ""
puts [format "%-34s %8s %8s %8s" SRAM macro capture difference]
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set wrapper [string range $name 0 end-[string length /u_macro]]
  set macro_pin [get_pins $name/A_CLK]
  set capture [get_pins -quiet -hierarchical $wrapper/rdata*/CLK]
  if {[llength $capture] == 0} {
    set capture [get_pins -quiet -hierarchical $wrapper/*rdata*/CLK]
  }
  if {[llength $capture] == 0} {
    utl::error FLW 951 "no capture registers found for $name"
  }
  set macro_arrival [get_property $macro_pin arrival_max_rise]
  lassign [spread $capture] count low mean high
  puts [format "%-34s %8.3f %8.3f %8.3f" $wrapper $macro_arrival $mean [expr {$macro_arrival - $mean}]]
}

# tree cells and the widest fan-out on a clock net
set buffers 0
set widest 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  }
}
puts ""
puts "clock tree buffers: $buffers"
puts "largest fan-out on a clock net: $widest"
