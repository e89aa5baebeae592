# scan_en is left free here, so the flow repairs hold on the shift paths as well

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

# test_mode only bypasses the reset synchronizers; the bypassed path is bounded from the reset pins
set_case_analysis 0 [get_ports test_mode]

# scan_en changes only in scan test, where sign-off's shift mode times its setup at the 40 ns period against its
# 10 ns budget (constraints/shift.sdc); at 7.5 ns its setup would only make the flow buffer a static input
set_false_path -setup -from [get_ports scan_en]
# The crossing exceptions name handshake registers, which scan replacement recreates, so the flow reads
# them after that step (flow/scan_replace.tcl).
if {[info exists ::tpp_scan_replaced]} {
  source $sdc_dir/crossings.sdc
}
