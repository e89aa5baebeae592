name,figure,value
tpp,bench_candidate_latency_cycles,36
tpp,bench_row_interval_cycles,12
tpp,cell_area_um2,977283
tpp,core_area_um2,2.01221e+06
tpp,die_area_um2,2.08099e+06
tpp,excepted_endpoints,15372
tpp,exceptions,12
tpp,hold_slack_ns,0.085955
tpp,max_delays_ns,7.5
tpp,period_ns,7.5
tpp,power_mw,35.7627
tpp,setup_slack_ns,0.027478
tpp,synth_cells,45739
tpp,timed_endpoints,47152
tpp,wire_length_um,4.14585e+06
