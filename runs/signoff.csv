name,figure,value
pws,bench_requests_per_cycle,5.657
pws,cell_area_um2,18571.3
pws,core_area_um2,46884.5
pws,die_area_um2,48782
pws,excepted_endpoints,0
pws,exceptions,2
pws,hold_slack_ns,0.00343
pws,period_ns,1.111
pws,power_mw,215.335
pws,setup_slack_ns,7.1e-05
pws,synth_cells,114135
pws,timed_endpoints,80440
pws,wire_length_um,956527
