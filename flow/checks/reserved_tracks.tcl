# reserved tracks, by the rule that the floorplan check also reads
proc shape {kind owner x0 x1} {
  global shapes
  lappend shapes [list $kind $owner $x0 $x1]
}

# M7 boxes of a via placed at x
proc via_shapes {kind owner via x} {
  global m7
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      shape $kind $owner [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]
    }
  }
}

if {[catch {
  source $::env(FLOW_DIR)/checks/reserved_rule.tcl
  set path $::env(FINAL_DB)
  if {![file readable $path]} {
    error "cannot read $path"
  }
  read_db $path
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [$tech findLayer M7]
  if {$m7 eq "NULL"} {
    error "no M7 layer"
  }
  lassign [reserved_m7_tracks $dbu] origin pitch step
  set half [expr {[$m7 getWidth] / 2}]
  set clearance [expr {$half + [$m7 getSpacing]}]
  set die [$block getDieArea]
  set tracks [expr {([$die xMax] - $origin) / $step + 1}]

  # The floorplan marks each reserved track with a routing obstruction of the full die height. Finding every
  # marker where this definition puts a track shows that the two definitions agree.
  # Routing obstructions draw nothing, so they are counted and not checked.
  set markers 0
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7 || [$obstruction getInstance] ne "NULL"} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - $origin) % $step == 0 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      incr markers
    } else {
      incr obstructions
    }
  }
  puts "reserved M7 tracks: $tracks from [expr {$origin / double($dbu)}] um every [expr {$step / double($dbu)}] um,\
 $markers with the floorplan's obstruction, $obstructions other M7 routing obstructions"
  if {$markers != $tracks} {
    error "$markers reserved-track obstructions for $tracks reserved tracks, so the definition differs from the floorplan's"
  }

  # M7 shapes of the block
  set shapes {}
  foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          via_shapes "special via" $name $via [lindex [$box getViaXY] 0]
        } elseif {[$box getTechLayer] eq $m7} {
          shape "special wire" $name [$box xMin] [$box xMax]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set rect [$item cget -shape]
        if {[$rect isVia]} {
          set via [$rect getTechVia]
          if {$via eq "NULL"} {
            set via [$rect getVia]
          }
          via_shapes "signal via" $name $via [[$item cget -point] getX]
        } elseif {[$rect getTechLayer] eq $m7} {
          shape "signal wire" $name [$rect xMin] [$rect xMax]
        }
      }
    }

    # The path iterator skips the patches that detailed routing adds. The decoder finds them, and their four
    # offsets from the last point follow the opcode in the wire's data.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT && [$decoder getLayer] eq $m7} {
        set index [$decoder getJunctionId]
        set x [lindex [$decoder getPoint] 0]
        shape "signal patch" $name [expr {$x + [$wire getData $index]}] [expr {$x + [$wire getData [expr {$index + 2}]]}]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          shape "block pin" [$bterm getName] [$box xMin] [$box xMax]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $m7} {
      set rect [$fill getRect]
      shape fill "" [$rect xMin] [$rect xMax]
    }
  }

  # instance pins and obstructions, from the masters that have any on M7
  # Only the x extent matters for a vertical track, so the placement transform is applied to x alone.
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      foreach box $boxes {
        if {[$box getTechLayer] eq $m7} {
          dict lappend masters [$master getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master] || ![$inst isPlaced]} {
      continue
    }
    set placed [$inst getBBox]
    set left [$placed xMin]
    set right [$placed xMax]
    foreach box [dict get $masters $master] {
      lassign $box x0 y0 x1 y1
      switch [$inst getOrient] {
        R0 - MX {
          shape "instance shape" [$inst getName] [expr {$left + $x0}] [expr {$left + $x1}]
        }
        R180 - MY {
          shape "instance shape" [$inst getName] [expr {$right - $x1}] [expr {$right - $x0}]
        }
        R90 - MYR90 {
          shape "instance shape" [$inst getName] [expr {$right - $y1}] [expr {$right - $y0}]
        }
        R270 - MXR90 {
          shape "instance shape" [$inst getName] [expr {$left + $y0}] [expr {$left + $y1}]
        }
      }
    }
  }

  # every shape against the reserved tracks it could reach
  set counts {}
  set overlaps 0
  set close 0
  foreach item $shapes {
    lassign $item kind owner x0 x1
    dict incr counts $kind
    set first [expr {max(0, int(ceil(double($x0 - $clearance - $origin) / $step)))}]
    set last [expr {min($tracks - 1, int(floor(double($x1 + $clearance - $origin) / $step)))}]
    for {set track $first} {$track <= $last} {incr track} {
      set x [expr {$origin + $track * $step}]
      if {$x1 <= $x - $clearance || $x0 >= $x + $clearance} {
        continue
      }
      set on [expr {$x1 > $x - $half && $x0 < $x + $half}]
      if {$on} {
        incr overlaps
      } else {
        incr close
      }
      if {$overlaps + $close <= 20} {
        puts [format "  %s at %.3f to %.3f um %s the reserved track at %.3f um" [string trim "$kind $owner"] \
          [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$on ? "overlaps" : "is within spacing of"}] \
          [expr {$x / double($dbu)}]]
      }
    }
  }
  set found [join [lmap {kind count} $counts {string cat "$count $kind"}] ", "]
  puts "M7 shapes: [expr {$found eq "" ? "none" : $found}]"
  if {$overlaps + $close > 0} {
    puts "fail: $overlaps M7 shapes on reserved tracks and $close within spacing of one, of [llength $shapes]"
    exit 1
  }
  puts "pass: [llength $shapes] M7 shapes clear of $tracks reserved tracks by at least the M7 spacing"
} message]} {
  puts "fail: could not run: $message"
  exit 1
}
