name,figure,value
tpp,bench_candidate_latency_cycles,36
tpp,bench_row_interval_cycles,12
tpp,cell_area_um2,987308
tpp,core_area_um2,2.01221e+06
tpp,die_area_um2,2.08099e+06
tpp,excepted_endpoints,15216
tpp,exceptions,11
tpp,hold_slack_ns,0.060327
tpp,max_delays_ns,7.5
tpp,period_ns,7.5
tpp,power_mw,35.7548
tpp,setup_slack_ns,0.066496
tpp,synth_cells,45869
tpp,timed_endpoints,54658
tpp,wire_length_um,4.20078e+06
tpp_eco,bench_candidate_latency_cycles,36
tpp_eco,bench_row_interval_cycles,12
tpp_eco,cell_area_um2,986311
tpp_eco,core_area_um2,2.01221e+06
tpp_eco,die_area_um2,2.08099e+06
tpp_eco,excepted_endpoints,15362
tpp_eco,exceptions,12
tpp_eco,hold_slack_ns,0.08822
tpp_eco,max_delays_ns,7.5
tpp_eco,period_ns,7.5
tpp_eco,power_mw,35.9374
tpp_eco,setup_slack_ns,0.072023
tpp_eco,synth_cells,45812
tpp_eco,timed_endpoints,47147
tpp_eco,wire_length_um,4.19037e+06
