source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/cts.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scripts/dont_use.tcl

pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# repair with the routes' parasitics, then route what moved
# Setup is repaired with clock reconvergence pessimism kept, as after the tree. The slew and capacitance margins cover
# the step to extracted parasitics, and repair_design runs again after the hold buffers, whose loads slowed nets that
# the first pass had left just under the limit. The repairs reroute the nets they change themselves, and only the
# legalisation runs inside global_route -start_incremental; hold repair outside it took 35 minutes for 2,368 buffers
# in run r11.
# Paths from clk into clk_axi get 20 ps more hold margin than the rest: in run r11 the one hold miss at sign-off
# (rst_entry_n into u_axi/axi_wready, fast corner) read +13.8 ps here and -3.9 ps extracted, most of the loss in
# the clk_axi capture clock, and the next crossings into u_axi read +5.3 ps. The extra margin is taken off again
# after the repair, so the reports below and the database keep the constraints' 128 ps.
repair_design -slew_margin 20 -cap_margin 20
set sta_crpr_enabled 0
repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
set sta_crpr_enabled 1
set_cmd_units -time ps
set_clock_uncertainty -hold [expr {128 + 20}] -from [get_clocks clk] -to [get_clocks clk_axi]
hold_repair -hold_margin 15 -verbose
set_clock_uncertainty -hold 128 -from [get_clocks clk] -to [get_clocks clk_axi]
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
puts "slew, capacitance and fanout violations after repair: $electrical"
if {$electrical ne {0 0 0}} {
  write_db $::env(BUILD)/global_route_failed.odb
  error "detailed routing needs a block without slew, capacitance or fanout violations"
}

write_guides $::env(BUILD)/route.guide
write_db $::env(BUILD)/global_route.odb
