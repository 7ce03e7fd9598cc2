source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/global_route.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# ASAP7's technology has no antenna rules, so this reports nothing unless the rules change
check_antennas -report_file $::env(REPORTS)/antenna.rpt

if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $::env(BUILD)/detail_route.odb
