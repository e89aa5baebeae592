set clk_period 40.0
set pclk_period 40.0
set sdc_dir [file dirname [file normalize [info script]]]

source $sdc_dir/clocks.sdc

# scan shift mode: scan_en is left free, so that its paths from the port to every scan enable and clock-gate test
# enable are timed at the shift period against its budget (constraints/ports_shift.sdc)
# scan shift mode: the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/ports_shift.sdc
source $sdc_dir/crossings.sdc
