set clk_period 7.5
set pclk_period 25.0
set sdc_dir [file dirname [file normalize [info script]]]

source $sdc_dir/clocks.sdc

# functional mode
set_case_analysis 0 [get_ports scan_en]
# functional mode
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/ports_func.sdc
source $sdc_dir/crossings.sdc
