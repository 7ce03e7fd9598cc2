source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/cts.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# repair with the routes' parasitics, then route what moved
repair_design
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(BUILD)/route.guide
write_db $::env(BUILD)/global_route.odb
