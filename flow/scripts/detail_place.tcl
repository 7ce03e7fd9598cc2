source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/global_place.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scripts/dont_use.tcl

detailed_placement
estimate_parasitics -placement

# setup at the slow corner
# Buffer removal is left out here and in later repairs, since it would take the port buffers away. Hold is not
# repaired here: on ideal clocks the crossings from clk into clk_axi read their whole 128 ps of hold uncertainty
# against no skew. In run r13 this repair added 638 hold buffers, most of them on those crossings, and none was taken
# out once the trees were built. Hold is repaired after the trees.
repair_timing -setup -skip_last_gasp -skip_buffer_removal

detailed_placement
check_placement -verbose

# new buffers on the supplies
global_connect

write_db $::env(BUILD)/legalized.odb
