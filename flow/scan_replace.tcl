# scan flops go in before the power grid, because scan_replace crashes once the grid exists
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# exceptions on the replaced registers
set ::tpp_scan_replaced 1
source $::env(TPP_CONSTRAINTS)/crossings.sdc
