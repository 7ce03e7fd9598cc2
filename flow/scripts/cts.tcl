source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/placed.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

set block [ord::get_db_block]

# clock wires are routed on M4 to M7, so the tree is sized for M5 rather than the platform's average
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own with a different insertion delay, so the register files'
# clock pins are taken off the clock before the tree and given leaf buffers of their own after it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm rclk] disconnect
    [$inst findITerm wclk] disconnect
  }
}

clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

source $::env(FLOW_DIR)/scripts/macro_clocks.tcl
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl

detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD)/cts_tree.odb
