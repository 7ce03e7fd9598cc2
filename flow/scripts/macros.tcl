source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/floorplan.odb
source $::env(FLOW_DIR)/scripts/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the three macros of each bank, ways first
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bank [bank_of [$inst getName]]
  if {$bank eq ""} {
    error "macro [$inst getName] belongs to no bank"
  }
  lappend macros($bank) $inst
}
for {set bank 0} {$bank < 8} {incr bank} {
  set ways {}
  set queue {}
  foreach inst $macros($bank) {
    switch [[$inst getMaster] getName] {
      fakeregfile_64x64 { lappend ways $inst }
      fakeregfile_128x64 { lappend queue $inst }
    }
  }
  if {[llength $ways] != 2 || [llength $queue] != 1 || [llength $macros($bank)] != 3} {
    error "bank $bank has [llength $ways] way and [llength $queue] walk-queue macros"
  }
  set ordered($bank) [concat [lsort -command compare_names $ways] $queue]
}

# place every bank in its slot, ways nearest its logic
foreach bank [lsort -integer [array names ordered]] {
  lassign [dict get $bank_slot $bank] x y orient
  set step [expr {$macro_width + $channel}]
  switch [dict get $bank_side $bank] {
    west {
      set positions [list [expr {$x + 2 * $step}] [expr {$x + $step}] $x]
    }
    east {
      set positions [list $x [expr {$x + $step}] [expr {$x + 2 * $step}]]
    }
    south {
      set positions [list [expr {$x + $channel}] [expr {$x + $channel + $step}] [expr {$x + $channel + 2 * $step}]]
    }
  }
  foreach inst $ordered($bank) position $positions {
    $inst setOrient $orient
    $inst setLocation [expr {round($position * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }

  # keep-out over the bank and its channels
  lassign [dict get $bank_box $bank] x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

foreach bank [lsort -integer [array names ordered]] {
  foreach inst $ordered($bank) {
    set box [$inst getBBox]
    puts [format "bank %d %-18s %-4s %8.3f %8.3f  %s" $bank [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getName]]
  }
}

write_db $::env(BUILD)/macros.odb
