name,figure,value
tpp,bench_candidate_latency_cycles,36
tpp,bench_row_interval_cycles,12
tpp,cell_area_um2,1.02309e+06
tpp,core_area_um2,2.01221e+06
tpp,die_area_um2,2.08099e+06
tpp,excepted_endpoints,15134
tpp,exceptions,12
tpp,hold_slack_ns,0.055721
tpp,max_delays_ns,7.5
tpp,period_ns,7.5
tpp,power_mw,74.5801
tpp,setup_slack_ns,0.069898
tpp,synth_cells,48554
tpp,timed_endpoints,46912
tpp,wire_length_um,4.39383e+06
