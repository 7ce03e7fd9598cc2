source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/global_place.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

detailed_placement
estimate_parasitics -placement

# setup at the slow corner, hold at both
# Buffer removal is left out here and in later repairs, since it would take the port buffers away.
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose

# new buffers on the supplies
global_connect

write_db $::env(BUILD)/placed.odb
