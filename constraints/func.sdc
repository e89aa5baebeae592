set clk_period 7.5
set pclk_period 25.0
set sdc_dir [file dirname [file normalize [info script]]]

source $sdc_dir/clocks.sdc

# functional mode: scan shifting is off
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/ports_func.sdc
source $sdc_dir/crossings.sdc
