source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/cts_tree.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# port budgets follow the built tree, so the constraints are read again with it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency
report_tns
report_wns
report_worst_slack -min

# hold at both corners
# With propagated clocks a setup move took about 10 s at this size, and 140 moves took the worst slack from -32 to
# -20 ps in 25 minutes, so setup is left to a repair on the routed database.
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

write_db $::env(BUILD)/cts.odb
