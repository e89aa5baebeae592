set clk_period 7.5
set pclk_period 25.0
set sdc_dir [file dirname [file normalize [info script]]]

source $sdc_dir/clocks.sdc

# functional mode: the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# scan_en stays free, so the models carry the scan shift paths as well

# boundary.sdc is left out, because write_timing_model would count its driving cell on every input, clk
# and pclk included, into the arcs. Port delays, loads and derates need not be given, since
# write_timing_model sets them aside.
source $sdc_dir/crossings.sdc

# The models' arcs have no input transition axis, so they hold for the edge given here only. 100 ps is the
# edge assumed for the chip's clock tree at clk and pclk and for a buf_4 driving a data port.
set_input_transition 0.1 [all_inputs]
