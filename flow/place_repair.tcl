# the detailed-placement step reads the platform's wire RC, so the fitted one is read again
source $::env(LAYER_PARASITICS_FILE)

# The flow's main line repairs setup only after the clock tree. Repair here with ideal clocks, to 0.3 ns
# of slack, because the built tree put launch and capture flops of one filter lane 0.27 ns apart (run 09).
# Before the tree a gate's output is still a data net to hundreds of registers, which the repair may clone
# or buffer like any other. The gates and their output nets are held until the tree is built.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend held $inst [[$inst findITerm GCLK] getNet]
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

set placement_margin 0.3
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_margin -repair_tns 100 -verbose
detailed_placement
source [file dirname [info script]]/rebuffer_chains.tcl
estimate_parasitics -placement
report_worst_slack -max

foreach object $held {
  $object setDoNotTouch 0
}

# repair buffers get their supply pins
global_connect

# spares into the sites that detailed placement left free
source [file dirname [info script]]/spares.tcl
