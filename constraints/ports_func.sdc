set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# adc row
set_input_delay {*}$at_clk -max 3.4 [get_ports {adc_row[*] adc_valid}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {adc_row[*] adc_valid}]

# candidate link
set_output_delay {*}$at_clk -max 2.6 [get_ports {cand_data[*] cand_valid cand_last}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {cand_data[*] cand_valid cand_last}]
set_input_delay {*}$at_clk -max 4.1 [get_ports cand_ready]
set_input_delay {*}$at_clk -min 0.0 [get_ports cand_ready]

# readout link
set_output_delay {*}$at_clk -max 3.75 [get_ports {ro_data[*] ro_valid ro_last}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {ro_data[*] ro_valid ro_last}]
set_input_delay {*}$at_clk -max 4.1 [get_ports ro_ready]
set_input_delay {*}$at_clk -min 0.0 [get_ports ro_ready]

# sideband, bist and test
set sideband_in [get_ports -filter "direction == input" {sb_* bist_* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sideband_out [get_ports -filter "direction == output" {sb_* bist_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_clk -max 4.1 $sideband_in
set_input_delay {*}$at_clk -min 0.0 $sideband_in
set_output_delay {*}$at_clk -max 3.75 $sideband_out
set_output_delay {*}$at_clk -min 0.0 $sideband_out

# chain 7 shifts on pclk
set_input_delay {*}$at_pclk -max 4.1 [get_ports {scan_in[7]}]
set_input_delay {*}$at_pclk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_pclk -max 3.75 [get_ports {scan_out[7]}]
set_output_delay {*}$at_pclk -min 0.0 [get_ports {scan_out[7]}]

# apb
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$at_pclk -max 10.0 $apb_in
set_input_delay {*}$at_pclk -min 0.0 $apb_in
set_output_delay {*}$at_pclk -max 10.0 $apb_out
set_output_delay {*}$at_pclk -min 0.0 $apb_out
