source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/pdn.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scripts/dont_use.tcl

# synthesis buffers
# Synthesis buffers every net of more than a few loads against its own delay estimate. Those buffers are taken out
# before placement, and repair_design and the setup repairs buffer again where the placed netlist needs it.
set buffers [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]
remove_buffers
puts "synthesis buffers removed: [expr {$buffers - [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]}] of $buffers"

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
