name,figure,value
pws,bench_requests_per_cycle,5.657
pws,cell_area_um2,18220.5
pws,core_area_um2,46884.5
pws,die_area_um2,48782
pws,excepted_endpoints,0
pws,exceptions,2
pws,hold_slack_ns,0.004627
pws,period_ns,1.111
pws,power_mw,214.635
pws,setup_slack_ns,0.006015
pws,synth_cells,114135
pws,timed_endpoints,80440
pws,wire_length_um,963900
pws_leakage,bench_requests_per_cycle,5.657
pws_leakage,cell_area_um2,18220.5
pws_leakage,core_area_um2,46884.5
pws_leakage,die_area_um2,48782
pws_leakage,excepted_endpoints,0
pws_leakage,exceptions,2
pws_leakage,hold_slack_ns,0.012511
pws_leakage,period_ns,1.111
pws_leakage,power_mw,209.104
pws_leakage,setup_slack_ns,0.012146
pws_leakage,standard_cell_leakage_mw,0.67876
pws_leakage,synth_cells,114135
pws_leakage,timed_endpoints,80440
pws_leakage,wire_length_um,963900
