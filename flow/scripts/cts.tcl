source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/placed.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scripts/dont_use.tcl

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

# leaf drivers beside their registers
# The tree builder leaves some last-stage buffers at the branch points of its H-tree, so registers in a strip along
# an edge can hang at the end of a long leaf wire (the u_axi flops on the west edge sat 80 um from theirs, 66 ps of
# slew at the typical corner). A driver whose registers lie further than 25 um away moves to their centre, which
# moves the long wire above it, where it drives a single buffer input.
set dbu [$block getDbUnitsPerMicron]
foreach driver [$block getInsts] {
  if {![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set output [$driver getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  set registers [lsearch -all -inline -not -regexp [lmap sink $sinks {[$sink getMaster] getName}] {^(BUF|INV|fake)}]
  if {[llength $sinks] == 0 || [llength $registers] != [llength $sinks]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far 0
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {$far <= 25 * $dbu} {
    continue
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  $driver setLocation $x $y
  puts [format "%s moved to the centre of its %d registers, the furthest %.1f um away before" [$driver getName] \
    [llength $sinks] [expr {$far / double($dbu)}]]
}

source $::env(FLOW_DIR)/scripts/macro_clocks.tcl
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl

detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD)/cts_tree.odb
