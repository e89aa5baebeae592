set clk_period 40.0
set pclk_period 40.0
set sdc_dir [file dirname [file normalize [info script]]]

source $sdc_dir/clocks.sdc

# scan shift mode: every chain shifts
set_case_analysis 1 [get_ports scan_en]
# scan shift mode: the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/ports_shift.sdc
source $sdc_dir/crossings.sdc
