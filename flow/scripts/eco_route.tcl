set start_time [clock seconds]
set build $::env(BUILD)
set reports $::env(REPORTS)
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build/eco_route.odb"}]
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $build/eco.odb
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scripts/dont_use.tcl

# The parasitics are those extracted after the threshold swaps. A net that the repairs below create carries none,
# so the repairs see it without wire and the routed result is timed again at sign-off.
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

proc figures {label} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS slow %.1f fast %.1f ps, %d s" $label \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
    [expr {[clock seconds] - $::start_time}]]
}

# ports whose net reaches a cell other than a buffer or an inverter
proc unbuffered_ports {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# routed nets whose wire is cut in two on one of their pins, away from a via
proc cut_on_pin {decoder net} {
  $decoder begin [$net getWire]
  set ends {}
  set vias {}
  set layer ""
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        dict incr ends [list $layer {*}$last]
        dict incr ends [list $layer {*}$point]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      dict set vias [list $layer {*}$last] 1
      set layer [[$decoder getLayer] getName]
      dict set vias [list $layer {*}$last] 1
    }
  }
  dict for {end count} $ends {
    if {$count < 2 || [dict exists $vias $end]} {
      continue
    }
    lassign $end layer x y
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape pin_layer box
        if {[$pin_layer getName] eq $layer && $x >= [$box xMin] && $x <= [$box xMax]
            && $y >= [$box yMin] && $y <= [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

figures before

# every cell placed now keeps its place, so that only new and resized cells move
set block [ord::get_db_block]
set state {}
set locked {}
foreach inst [$block getInsts] {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# slew and capacitance, before any edit leaves the global routes behind the netlist
repair_design
figures "slew and capacitance"

# Hold is repaired first, while every net still carries its extracted parasitics. A net added later has none, so
# a port buffer's short nets would read as hold misses that the routed wires do not have.
hold_repair -hold_margin 5
figures hold

# setup by sizing and pin swaps, which add no net
repair_timing -setup -setup_margin 2 -sequence "sizeup,swap" -max_iterations 200
figures setup

# a buffer between each port and its logic, placed at the port's pin
set dbu [$block getDbUnitsPerMicron]
set ports [unbuffered_ports]
foreach name $ports {
  set term [$block findBTerm $name]
  set box [$term getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set net [sta::find_net $name]
  set buffer port_buffer_[regsub -all {[][]} $name _]
  if {[$term getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -location $location -buffer_name $buffer
  } else {
    set port [get_ports $name]
    if {[llength $port] != 1} {
      error "cannot find port $name"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $port -location $location -buffer_name $buffer
  }
}
puts "[llength $ports] port buffers inserted"

puts "ports without a buffer: [llength [unbuffered_ports]]"

# resized cells may overlap their neighbours, so they are free to move
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $state [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net with a new, moved, resized or swapped pin are routed again
set touched {}
set moved {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  if {![dict exists $state $name]} {
    incr added
  } elseif {[dict get $state $name] ne $now} {
    incr changed
  } else {
    continue
  }
  lappend moved $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# A new or moved cell can cover the access points of a neighbour's pins, so the nets of every cell within 1 um of
# one are routed again too. The DRT-1231 stops of run r10 came from the cut wires handled below, not from
# neighbours; whether this step is needed has not been tried.
set reach [expr {1 * [$block getDbUnitsPerMicron]}]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
}
set neighbours 0
foreach name $moved {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins [list $i $j]]} {
        continue
      }
      foreach other [dict get $bins [list $i $j]] {
        set near [$other getBBox]
        if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "$neighbours nets of neighbouring cells added"

# The block's detailed route left some wires cut in two where two of the router's worker boxes met. Where the
# cut lies on a pin away from its access points, the incremental router takes the cut end for the pin's
# connection and stops with DRT-1231, so such a net is routed again from its access points.
set decoder [odb::dbWireDecoder]
set cut 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[cut_on_pin $decoder $net]} {
    dict set touched [$net getName] $net
    incr cut
  }
}
puts "$cut nets whose route is cut on a pin added"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$added cells added, $changed changed, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}

set left [unbuffered_ports]
puts "ports without a buffer: [llength $left] [lrange $left 0 9]"
puts "run time [expr {[clock seconds] - $start_time}] s"
write_db $out_db
