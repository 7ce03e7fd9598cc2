proc bank_of {name} {
  if {[regexp {bank\D*(\d+)} $name -> bank]} {
    return $bank
  }
  return ""
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set plan_block [ord::get_db_block]
set plan_dbu [$plan_block getDbUnitsPerMicron]
set plan_core [$plan_block getCoreArea]
set core_x0 [expr {[$plan_core xMin] / double($plan_dbu)}]
set core_y0 [expr {[$plan_core yMin] / double($plan_dbu)}]
set core_x1 [expr {[$plan_core xMax] / double($plan_dbu)}]
set core_y1 [expr {[$plan_core yMax] / double($plan_dbu)}]

# bank geometry
# Macro rows sit on multiples of 2.16 um, which keeps the macros' M4 pins on M4 tracks and their edges on rows.
set way_master [[ord::get_db] findMaster fakeregfile_64x64]
set queue_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$way_master getWidth] / double($plan_dbu)}]
set bank_height [expr {[$queue_master getHeight] / double($plan_dbu)}]
set channel 2.16
set halo 1.08
set row_grid 2.16
set edge_bank_width [expr {3 * $macro_width + 2 * $channel}]
set south_bank_width [expr {3 * $macro_width + 3 * $channel}]

# the strip under the north edge holds the ingress queues, allocator and both crossbars' port registers
set north_strip [expr {0.17 * ($core_y1 - $core_y0)}]
set top_row [expr {floor(($core_y1 - $north_strip - $bank_height) / $row_grid) * $row_grid}]
set middle_row [snap [expr {($top_row + $core_y0) / 2}] $row_grid]
set stacked_row [expr {ceil(($core_y0 + $bank_height + 2 * $halo + $channel) / $row_grid) * $row_grid}]

# banks numbered clockwise from the north-west: 0 at the north end of the west edge, 1 to 3 down the east edge,
# 4 and 5 along the south edge from east to west, 6 and 7 up the west edge
set east_x [expr {$core_x1 - $edge_bank_width}]
set south_start [expr {$core_x0 + $edge_bank_width + 2 * $halo}]
set south_span [expr {$east_x - 2 * $halo - $south_start}]
set south_west_x [expr {$south_start + 0.25 * $south_span - $south_bank_width / 2}]
set south_east_x [expr {$south_start + 0.75 * $south_span - $south_bank_width / 2}]
set south_west_x [expr {round($south_west_x / 0.054) * 0.054}]
set south_east_x [expr {round($south_east_x / 0.054) * 0.054}]

set bank_side {0 west 1 east 2 east 3 east 4 south 5 south 6 west 7 west}
set bank_slot [dict create \
  0 [list $core_x0 $top_row MY] \
  1 [list $east_x $top_row R0] \
  2 [list $east_x $stacked_row R0] \
  3 [list $east_x $core_y0 R0] \
  4 [list $south_east_x $core_y0 R0] \
  5 [list $south_west_x $core_y0 R0] \
  6 [list $core_x0 $core_y0 MY] \
  7 [list $core_x0 $middle_row MY]]

set bank_box {}
dict for {bank slot} $bank_slot {
  lassign $slot x y
  set width [expr {[dict get $bank_side $bank] eq "south" ? $south_bank_width : $edge_bank_width}]
  dict set bank_box $bank [list $x $y [expr {$x + $width}] [expr {$y + $bank_height}]]
}

# the walker ports face the gap between banks 1 and 2
set walker_low [expr {$stacked_row + $bank_height + $halo}]
set walker_high [expr {$top_row - $halo}]
