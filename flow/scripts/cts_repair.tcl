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

# setup at the slow corner, hold at both
# With propagated clocks a setup move takes about 13 s at this size, so the pass is cut at 50 moves, which take the
# worst endpoints. The rest is left to the repair after global routing.
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations 50 -verbose
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

write_db $::env(BUILD)/cts.odb
