name,figure,value
pws,bench_requests_per_cycle,4.892
pws,cell_area_um2,18211.9
pws,core_area_um2,46884.5
pws,die_area_um2,48782
pws,excepted_endpoints,0
pws,exceptions,2
pws,hold_slack_ns,0.002039
pws,period_ns,1.111
pws,power_mw,211.476
pws,setup_slack_ns,0.012229
pws,synth_cells,114135
pws,timed_endpoints,80440
pws,wire_length_um,954216
pws_leakage,bench_requests_per_cycle,4.892
pws_leakage,cell_area_um2,18211.9
pws_leakage,core_area_um2,46884.5
pws_leakage,die_area_um2,48782
pws_leakage,excepted_endpoints,0
pws_leakage,exceptions,2
pws_leakage,hold_slack_ns,0.013459
pws_leakage,period_ns,1.111
pws_leakage,power_mw,206.155
pws_leakage,setup_slack_ns,0.01218
pws_leakage,standard_cell_leakage_mw,0.679855
pws_leakage,synth_cells,114135
pws_leakage,timed_endpoints,80440
pws_leakage,wire_length_um,954216
