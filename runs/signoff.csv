name,figure,value
pws,bench_requests_per_cycle,5.657
pws,cell_area_um2,18190
pws,core_area_um2,46884.5
pws,die_area_um2,48782
pws,excepted_endpoints,0
pws,exceptions,2
pws,hold_slack_ns,0.005815
pws,period_ns,1.111
pws,power_mw,214.589
pws,setup_slack_ns,0.006841
pws,synth_cells,114135
pws,timed_endpoints,80440
pws,wire_length_um,953181
pws_leakage,bench_requests_per_cycle,5.657
pws_leakage,cell_area_um2,18190
pws_leakage,core_area_um2,46884.5
pws_leakage,die_area_um2,48782
pws_leakage,excepted_endpoints,0
pws_leakage,exceptions,2
pws_leakage,hold_slack_ns,0.012875
pws_leakage,period_ns,1.111
pws_leakage,power_mw,208.971
pws_leakage,setup_slack_ns,0.012361
pws_leakage,standard_cell_leakage_mw,0.661184
pws_leakage,synth_cells,114135
pws_leakage,timed_endpoints,80440
pws_leakage,wire_length_um,953181
