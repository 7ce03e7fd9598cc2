source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/pdn.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scripts/dont_use.tcl

# synthesis buffers
# Synthesis buffers that drive a single pin only add a stage, so they are taken out before placement. Those that
# split a net's loads stay: repair_design rebuilt such nets as chains of load buffers, about 330 ps on a crossing
# path from the AXI registers into the banks (run r18).
set single_load {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF*"] {
  set output [[[sta::sta_to_db_inst $cell] findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] == 2} {
    lappend single_load $cell
  }
}
# remove_buffers without a match takes out every buffer
set buffers [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]
if {[llength $single_load]} {
  remove_buffers {*}$single_load
}
set removed [expr {$buffers - [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]}]
if {$removed != [llength $single_load]} {
  error "remove_buffers took $removed buffers for [llength $single_load] with a single load"
}
puts "synthesis buffers with a single load removed: $removed of $buffers"

# port buffers, the scan ports once their chains are stitched
set port_buffer_skip scan_*
source $::env(FLOW_DIR)/scripts/port_buffers.tcl

# the clock nets wait for the tree
set clock_nets [get_nets -of_objects [get_pins -hierarchical {*/CLK */rclk */wclk}]]
set_dont_touch $clock_nets

# Placement is driven by wire length only. In timing-driven mode the resizer rebuffers every net at each reweight,
# and at this size the first reweight had not finished after 40 minutes.
global_placement -density 0.60

source $::env(FLOW_DIR)/scripts/scan_chains.tcl

# scan ports, and every port buffer back on its pin
unset port_buffer_skip
source $::env(FLOW_DIR)/scripts/port_buffers.tcl

# The margins cover the step from placement estimates to the routes' parasitics, which left 130 pins over the slew
# limit at the slow corner when repair aimed at the limit itself.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch $clock_nets
detailed_placement

# new buffers on the supplies
global_connect

write_db $::env(BUILD)/global_place.odb
