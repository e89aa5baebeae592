# scan_en and test_mode are left free here, so the flow repairs hold on shift paths as well

set clk_period 7.5
set pclk_period 25.0
# the flow reads a copy of this file from its results folder, so it is told where the rest lives
if {[info exists ::env(TPP_CONSTRAINTS)]} {
  set sdc_dir $::env(TPP_CONSTRAINTS)
} else {
  set sdc_dir [file dirname [file normalize [info script]]]
}

source $sdc_dir/clocks.sdc
source $sdc_dir/boundary.sdc
source $sdc_dir/ports_func.sdc
# The crossing exceptions name handshake registers, which scan replacement recreates, so the flow reads
# them after that step (flow/scan_replace.tcl).
if {[info exists ::tpp_scan_replaced]} {
  source $sdc_dir/crossings.sdc
}
