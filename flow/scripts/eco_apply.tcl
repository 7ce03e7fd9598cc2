set build $::env(BUILD)
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build/detail_route.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build/eco.odb"}]
set swaps [expr {[info exists ::env(SWAPS)] ? $::env(SWAPS) : "$::env(REPORTS)/eco_swaps.rpt"}]

source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $in_db
set db [ord::get_db]
set block [ord::get_db_block]

# each line: instance, its database name, master before, master after
set count 0
set file [open $swaps]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    error "cannot read swap line: $line"
  }
  lassign $line name db_name before after
  set inst [$block findInst $db_name]
  if {$inst eq "NULL"} {
    error "no instance $db_name in $in_db"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "$name is [[$inst getMaster] getName] in $in_db, not $before"
  }
  set master [$db findMaster $after]
  if {$master eq "NULL"} {
    error "no master $after"
  }
  if {![$inst swapMaster $master]} {
    error "cannot swap $name to $after"
  }
  incr count
}
close $file

puts "$count threshold swaps applied to [file tail $in_db]"
write_db $out_db
