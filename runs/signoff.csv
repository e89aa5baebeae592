name,figure,value
tpp,bench_candidate_latency_cycles,36
tpp,bench_row_interval_cycles,12
tpp,cell_area_um2,1.01188e+06
tpp,core_area_um2,2.01221e+06
tpp,die_area_um2,2.08099e+06
tpp,excepted_endpoints,14926
tpp,exceptions,12
tpp,hold_slack_ns,0.003127
tpp,max_delays_ns,7.5
tpp,period_ns,7.5
tpp,power_mw,76.3782
tpp,setup_slack_ns,-1.03463
tpp,synth_cells,48179
tpp,timed_endpoints,46305
tpp,wire_length_um,4.53034e+06
