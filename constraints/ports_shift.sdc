set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# every port on clk
set clk_in [get_ports -filter "direction == input" {adc_* cand_ready ro_ready sb_* bist_* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_out [get_ports -filter "direction == output" {cand_* ro_* sb_* bist_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_clk -max 10.0 $clk_in
set_input_delay {*}$at_clk -min 0.0 $clk_in
set_output_delay {*}$at_clk -max 10.0 $clk_out
set_output_delay {*}$at_clk -min 0.0 $clk_out

# apb and chain 7 on pclk
set pclk_in [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[7]}]
set pclk_out [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$at_pclk -max 10.0 $pclk_in
set_input_delay {*}$at_pclk -min 0.0 $pclk_in
set_output_delay {*}$at_pclk -max 10.0 $pclk_out
set_output_delay {*}$at_pclk -min 0.0 $pclk_out
