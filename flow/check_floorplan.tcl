set failures 0
set checks 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# the first few failures of a kind, then a count
proc fail_some {kind message} {
  global failures some
  incr failures
  dict incr some $kind
  if {[dict get $some $kind] <= 5} {
    puts "FAIL: $message"
  }
}

proc report_more {} {
  global some
  dict for {kind count} $some {
    if {$count > 5} {
      puts "FAIL: [expr {$count - 5}] more of: $kind"
    }
  }
  set some {}
}

set some {}

proc pass {message} {
  global checks
  incr checks
  puts "ok: $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc instance_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

# slice of a tlb pin and port of a walker pin, from the bit and the field width
proc group_of {name} {
  set widths {tlb_req_data 54 tlb_req_credit_tag 8 tlb_cpl_data 22 wlk_req_data 51 wlk_cpl_data 12}
  regsub {\[\d+\]$} $name {} base
  set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 1}]
  return [expr {[bit_of $name] / $width}]
}

# boxes of a via placed at x y, with their layers
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
  }
  return $boxes
}

proc sbox_via {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

# the next scan flop, or the chain's end, reached from a net through buffers only
proc next_on_chain {net end} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq $end} {
      return end
    }
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
      # a lockup latch passes its D input to Q
      if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
        incr ::lockups
        lappend nets [[$inst findITerm Q] getNet]
      }
    }
  }
  return ""
}

if {[catch {
  source $::env(FLOW_DIR)/checks/reserved_rule.tcl

  # utilization and outline at the start
  set block [open_block $::env(START_DB)]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set utilization [expr {[instance_area $block] / (double([$core dx]) * [$core dy])}]
  if {abs($utilization - 0.48) > 0.01} {
    fail [format "utilization at the start is %.2f%%, not within 1%% of 48%%" [expr {100 * $utilization}]]
  } else {
    pass [format "utilization at the start %.2f%%" [expr {100 * $utilization}]]
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 1.2) > 0.006} {
    fail [format "outline aspect %.4f, not 1.2" $aspect]
  } else {
    pass [format "outline %.3f x %.3f um, aspect %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]
  }

  set block [open_block $::env(PLACED_DB)]
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # macros: R0 or MY, on their bank's edge, pins facing the logic or a channel
  set sides {0 west 1 east 2 east 3 east 4 south 5 south 6 west 7 west}
  set depth [expr {round(32.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 24} {
    fail "[llength $macros] macros, 24 expected"
  }
  set bad 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {![regexp {bank\D*(\d+)} $name -> bank] || ![dict exists $sides $bank]} {
      fail "macro $name belongs to no bank"
      incr bad
      continue
    }
    dict lappend bank_boxes $bank $box
    if {$orient ni {R0 MY}} {
      fail "macro $name is $orient, only R0 and MY keep its M4 pins horizontal"
      incr bad
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
      incr bad
    }
    switch [dict get $sides $bank] {
      west {
        set on_edge [expr {[$box xMax] <= [$core xMin] + $depth}]
        set facing [expr {$orient eq "MY"}]
      }
      east {
        set on_edge [expr {[$box xMin] >= [$core xMax] - $depth}]
        set facing [expr {$orient eq "R0"}]
      }
      south {
        set on_edge [expr {[$box yMin] == [$core yMin]}]
        set facing 1
      }
    }
    if {!$on_edge} {
      fail "macro $name of bank $bank is off the [dict get $sides $bank] edge"
      incr bad
    }
    if {!$facing} {
      fail "macro $name of bank $bank turns its pins away from the bank's logic"
      incr bad
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      set gap [expr {[$inst getOrient] eq "MY" ? [$other_box xMin] - $pin_x : $pin_x - [$other_box xMax]}]
      if {$gap >= 0 && $gap < round(1.0 * $dbu)} {
        fail "macro [$inst getName] has its pins [format %.3f [microns $gap]] um from [$other getName]"
        incr bad
      }
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
        fail "macros [$inst getName] and [$other getName] overlap"
        incr bad
      }
    }
  }
  set centre {}
  foreach bank [lsort [dict keys $bank_boxes]] {
    set x 0
    set y 0
    foreach box [dict get $bank_boxes $bank] {
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict set centre $bank [list $x $y]
  }
  foreach {upper lower} {0 7 7 6 1 2 2 3} {
    if {[lindex [dict get $centre $upper] 1] <= [lindex [dict get $centre $lower] 1]} {
      fail "bank $upper is not north of bank $lower"
      incr bad
    }
  }
  if {[lindex [dict get $centre 5] 0] >= [lindex [dict get $centre 4] 0]} {
    fail "bank 5 is not west of bank 4"
    incr bad
  }
  if {$bad == 0} {
    pass "24 macros R0 or MY on their banks' edges, banks in order"
  }

  # keep-outs: a hard blockage over every bank with a halo, no rows under macros, no cell inside
  set bad 0
  set halo [expr {round(1.0 * $dbu)}]
  foreach bank [lsort [dict keys $bank_boxes]] {
    set boxes [dict get $bank_boxes $bank]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
        continue
      }
      set left [expr {$x0 == [$core xMin] || [$box xMin] <= $x0 - $halo}]
      set right [expr {$x1 == [$core xMax] || [$box xMax] >= $x1 + $halo}]
      set bottom [expr {$y0 == [$core yMin] || [$box yMin] <= $y0 - $halo}]
      set top [expr {[$box yMax] >= $y1 + $halo}]
      if {$left && $right && $bottom && $top} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "bank $bank has no placement blockage with a 1 um halo over its macros and channels"
      incr bad
    }
    dict set keepout $bank [list $x0 $y0 $x1 $y1]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
      set macro [$inst getBBox]
      if {[$macro xMin] < [$box xMax] && [$box xMin] < [$macro xMax] && [$macro yMin] < [$box yMax] && [$box yMin] < [$macro yMax]} {
        fail_some "rows under macros" "row [$row getName] runs under macro [$inst getName]"
        incr bad
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict for {bank box} $keepout {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        fail_some "cells inside banks" "cell [$inst getName] is placed inside bank $bank"
        incr bad
      }
    }
  }
  report_more
  if {$bad == 0} {
    pass "every bank covered by a hard blockage with its halo, no rows or cells under macros"
  }

  # pins: tlb on the north edge in slice order, walker on the east edge at mid-height in port order, the rest west
  set bad 0
  set north {}
  set east {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength $pins] != 1} {
      fail "port $name has [llength $pins] pins"
      incr bad
      continue
    }
    set box [[lindex $pins 0] getBBox]
    foreach shape [[lindex $pins 0] getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "pin $name is on [[$shape getTechLayer] getName], above M7"
        incr bad
      }
    }
    switch -glob $name {
      tlb_* {
        set edge north
        set on_edge [expr {[$box yMax] == [$die yMax]}]
        lappend north [list [$box xMin] [group_of $name] $name]
      }
      wlk_* {
        set edge east
        set on_edge [expr {[$box xMax] == [$die xMax]}]
        lappend east [list [$box yMin] [group_of $name] $name]
      }
      default {
        set edge west
        set on_edge [expr {[$box xMin] == [$die xMin]}]
      }
    }
    if {!$on_edge} {
      fail "pin $name is not on the $edge edge"
      incr bad
    }
  }
  foreach {edge list what} [list north $north slice east $east port] {
    set last 0
    set previous ""
    foreach pin [lsort -integer -index 0 $list] {
      lassign $pin position group name
      if {$group < $last} {
        fail "$edge pin $name of $what $group lies beyond $previous of $what $last"
        incr bad
      }
      set last $group
      set previous $name
    }
  }
  set low [tcl::mathfunc::min {*}[lmap pin $east {lindex $pin 0}]]
  set high [tcl::mathfunc::max {*}[lmap pin $east {lindex $pin 0}]]
  if {$low < [$die yMin] + [$die dy] / 4 || $high > [$die yMax] - [$die dy] / 4} {
    fail "walker pins span [format "%.1f to %.1f" [microns $low] [microns $high]] um, outside the middle half of the east edge"
    incr bad
  }
  if {$bad == 0} {
    pass "[llength $north] tlb pins north in slice order, [llength $east] walker pins east at mid-height in port order, the rest west"
  }

  # routing layers: the flow's settings and the database stop at M7
  set bad 0
  set settings [open $::env(FLOW_DIR)/scripts/routing.tcl]
  set text [read $settings]
  close $settings
  set found [regexp -all {set_routing_layers} $text]
  foreach {line range} [regexp -all -inline -- {-(?:signal|clock)\s+M\d+-M(\d+)} $text] {
    if {$range > 7} {
      fail "routing settings reach M$range: $line"
      incr bad
    }
  }
  if {$found == 0} {
    fail "no set_routing_layers in the flow's routing settings"
    incr bad
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layers [expr {[$box isVia] ? [lmap via_box [via_boxes [sbox_via $box] 0 0] {lindex $via_box 0}] : [$box getTechLayer]}]
        foreach layer $layers {
          if {$layer eq "NULL"} {
            continue
          }
          if {[$layer getRoutingLevel] > 7} {
            fail "supply net [$net getName] has a shape on [$layer getName]"
            incr bad
          }
        }
      }
    }
  }
  if {$bad == 0} {
    pass "routing settings and shapes end at M7"
  }

  # reserved M7 tracks: every third from the first track, off the grid, under an obstruction, clear of shapes
  set bad 0
  set m7 [$tech findLayer M7]
  lassign [reserved_m7_tracks $dbu] origin pitch step
  set half [expr {[$m7 getWidth] / 2}]
  set clearance [expr {$half + [$m7 getSpacing]}]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    fail "no M7 track grid"
    incr bad
  } else {
    foreach x [$grid getGridX] {
      if {($x - $origin) % $pitch != 0} {
        fail "M7 track at [microns $x] um is off the M7 pitch"
        incr bad
        break
      }
      if {($x - $origin) % $step == 0} {
        fail "reserved M7 track at [microns $x] um is usable for routing"
        incr bad
        break
      }
    }
  }
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      dict set obstructions [expr {([$box xMin] + [$box xMax]) / 2}] $box
    }
  }
  set reserved {}
  for {set x $origin} {$x <= [$die xMax]} {incr x $step} {
    lappend reserved $x
    if {![dict exists $obstructions $x]} {
      fail "reserved M7 track at [microns $x] um has no routing obstruction"
      incr bad
      break
    }
    set box [dict get $obstructions $x]
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax] || [$box xMin] > $x - $half + 1 || [$box xMax] < $x + $half - 1} {
      fail "the obstruction over the reserved M7 track at [microns $x] um does not cover it"
      incr bad
      break
    }
  }

  # every M7 shape of the block, supply and signal, keeps the minimum spacing from the reserved tracks
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach via_box [via_boxes [sbox_via $box] [lindex [$box getViaXY] 0] 0] {
            lassign $via_box layer x0 x1
            if {$layer eq $m7} {
              lappend shapes [list $x0 $x1 [$net getName]]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$box xMin] [$box xMax] [$net getName]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          set rect [$shape cget -shape]
          if {[$rect isVia]} {
            set via [$rect getTechVia]
            if {$via eq "NULL"} {
              set via [$rect getVia]
            }
            foreach via_box [via_boxes $via [[$shape cget -point] getX] 0] {
              lassign $via_box layer x0 x1
              if {$layer eq $m7} {
                lappend shapes [list $x0 $x1 [$net getName]]
              }
            }
          } elseif {[$shape cget -layer] eq $m7} {
            lappend shapes [list [$rect xMin] [$rect xMax] [$net getName]]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$box xMin] [$box xMax] "pin [$bterm getName]"]
        }
      }
    }
  }
  set close 0
  foreach shape $shapes {
    lassign $shape x0 x1 owner
    set nearest [expr {$origin + round(double(($x0 + $x1) / 2 - $origin) / $step) * $step}]
    foreach x [list [expr {$nearest - $step}] $nearest [expr {$nearest + $step}]] {
      if {$x1 > $x - $clearance && $x0 < $x + $clearance} {
        if {$close < 10} {
          fail "M7 shape of $owner at [microns $x0] to [microns $x1] um is within spacing of the reserved track at [microns $x] um"
        }
        incr close
        incr bad
      }
    }
  }
  if {$close > 10} {
    puts "FAIL: [expr {$close - 10}] more M7 shapes near reserved tracks"
  }
  if {$bad == 0} {
    pass "[llength $reserved] reserved M7 tracks off the grid and obstructed, [llength $shapes] M7 shapes clear of them"
  }

  # scan: every flop a scan flop on one of 16 chains from scan_in to scan_out
  set bad 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      fail "flop [$inst getName] ($master) has no scan"
      incr bad
    }
    if {[string match SDFH* $master]} {
      incr flops
    }
  }
  set ::lockups 0
  set on_chain 0
  set lengths {}
  set on {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL" || [$end getNet] eq "NULL"} {
      fail "scan chain $chain has no ports"
      incr bad
      continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
      set next [next_on_chain $net [$end getNet]]
      if {$next eq "end"} {
        break
      }
      if {$next eq "" || [dict exists $on $next]} {
        fail "scan chain $chain breaks after $length flops at net [$net getName]"
        incr bad
        break
      }
      dict set on $next $chain
      incr length
      set net [[$next findITerm QN] getNet]
    }
    incr on_chain $length
    lappend lengths $length
  }
  if {$on_chain != $flops} {
    fail "$on_chain of $flops scan flops lie on the chains"
    incr bad
  }
  if {$bad == 0} {
    pass "$flops scan flops on 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
 $::lockups lockup latch"
  }
} message]} {
  fail "the check could not run: $message"
}

puts "$checks passed, $failures failed"
exit [expr {$failures > 0 || $checks == 0}]
