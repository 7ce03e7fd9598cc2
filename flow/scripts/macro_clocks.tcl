# Each register file gets a buffer of its own beside its clock pins, fed from the net above the nearest leaf
# buffer, so that the buffer takes the place of a leaf stage. The two clock pins load a leaf with 50 fF, which
# on a shared leaf net slowed the macros' clocks by up to 200 ps.
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"
        || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set below [leaf_buffers [$output getNet]]
    if {[llength $below] == 0} {
      lappend leaves $inst
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

set leaves [leaf_buffers [[$block findBTerm clk] getNet]]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set read_clock [$inst findITerm rclk]
  lassign [pin_centre $read_clock] mx my
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $mx) + abs($ly - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $read_clock connect $net
  [$inst findITerm wclk] connect $net
  $buffer setLocation [expr {$mx - [$macro_buffer getWidth] / 2}] $my
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s from %s, %.1f um from its leaf" [$inst getName] [$buffer getName] [$feed getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
