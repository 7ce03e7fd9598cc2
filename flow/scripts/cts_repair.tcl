source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/cts_tree.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

# port budgets follow the built tree, so the constraints are read again with it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency
report_tns
report_wns
report_worst_slack -min

# setup with clock reconvergence pessimism kept
# With the pessimism removed, each move of the setup repair took 3.5 s at one corner and 10 s at two, against 0.2 s
# with it kept, because the common clock path is searched again for every check. Kept, it is at most the derate of
# the common clock path (18 ps on the ingress paths, whose branches part at the root), and it serves as part of the
# margin for the step from placement estimates to routed parasitics.
set sta_crpr_enabled 0
repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
set sta_crpr_enabled 1
report_tns
report_wns

# hold at both corners
hold_repair -hold_margin 10 -verbose

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

write_db $::env(BUILD)/cts.odb
