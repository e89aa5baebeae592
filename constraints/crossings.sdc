# apb handshake between pclk and clk

# The request and its address, data and direction come from pclk registers that hold still until the
# acknowledge returns. The request reaches clk through a two-flop synchronizer, so the data must arrive
# within one clk period of it. The request is high exactly in WAIT, so synthesis makes it the state's
# one-hot WAIT flop (u_apb/state[2]). down_seen, the front end's sign that it has seen the clk domain's
# reset, crosses through a synchronizer of its own.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells {u_apb/req* u_apb/state* u_apb/down_seen*}] -to [get_clocks clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_cells {u_apb/req* u_apb/state* u_apb/down_seen*}] -to [get_clocks clk]

# The acknowledge, read data and error come from clk registers that hold still until the request falls.
# down_taken, the clk side's answer to down_seen, crosses through a synchronizer of its own (u_apb/u_sync_taken).
set_max_delay 7.5 -ignore_clock_latency -from [get_cells {u_config/ack* u_config/down_taken*}] -to [get_clocks pclk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_cells {u_config/ack* u_config/down_taken*}] -to [get_clocks pclk]

# resets

# rst_n asserts asynchronously and is released through synchronizers in both domains
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously and is released through the pclk synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so it has no hold relation
set_false_path -hold -from [get_ports presetn]
