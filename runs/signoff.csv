name,figure,value
tpp,bench_candidate_latency_cycles,36
tpp,bench_row_interval_cycles,12
tpp,cell_area_um2,1.00209e+06
tpp,core_area_um2,2.01221e+06
tpp,die_area_um2,2.08099e+06
tpp,excepted_endpoints,14926
tpp,exceptions,12
tpp,hold_slack_ns,-0.023075
tpp,max_delays_ns,7.5
tpp,period_ns,7.5
tpp,power_mw,76.3561
tpp,setup_slack_ns,-1.26408
tpp,synth_cells,48179
tpp,timed_endpoints,46305
tpp,wire_length_um,4.52668e+06
