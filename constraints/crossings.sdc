# clk and pclk are asynchronous. Every path between them ends on a synchronizer's first stage or on a register
# that loads handshake data held stable until the acknowledge returns, so each is bounded by the faster period
# and has no hold relation.
set from_pclk {}
foreach path_end [find_timing_paths -from [get_clocks pclk] -to [get_clocks clk] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend from_pclk [$path_end pin]
}
set from_clk {}
foreach path_end [find_timing_paths -from [get_clocks clk] -to [get_clocks pclk] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend from_clk [$path_end pin]
}

# apb request and write data into clk, bounded so that the synchronized request never overtakes its data
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to $from_pclk
# apb request and write data into clk, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to $from_pclk
# acknowledge and read data into pclk, bounded so that the synchronized acknowledge never overtakes its data
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to $from_clk
# acknowledge and read data into pclk, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $from_clk

# reset assertion is asynchronous and its release is synchronized in the clk domain
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]
# reset assertion is asynchronous and its release is synchronized in the pclk domain
set_max_delay 7.5 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so it has no hold relation
set_false_path -hold -from [get_ports presetn]
