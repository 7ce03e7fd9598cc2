set out $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# a view that is missing or empty stops the read-back
proc view {name} {
  set path $::out/$name
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
  return $path
}

# the abstract and the models as the top reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef [view pws.lef]
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [view pws_$corner.lib]
}

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster pws]
if {$master eq "NULL"} {
  puts "FAIL: no macro pws in pws.lef"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]

# pins of the abstract against the pin order
set order {}
set file [open [view pws_pins.txt]]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {[llength $line] != 6} {
    fail "unparsed line in pws_pins.txt: $line"
    continue
  }
  lassign $line edge place name layer x y
  dict set order $name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file
set signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  if {![dict exists $order [$mterm getName]]} {
    fail "pin [$mterm getName] of pws.lef is not in the pin order"
  }
}
if {$signals != [dict size $order]} {
  fail "$signals signal pins in pws.lef and [dict size $order] ports in the pin order"
}

# top with both copies
# Each copy gets ports of its own, and the clocks are shared as on the chip.
set buses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set high [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit) : $bit}]
    dict set buses $bus [list $direction $high]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set shared {clk clk_axi}
set ports $shared
set declarations [lmap name $shared {format "  input %s;" $name}]
foreach copy {0 1} {
  set connections {}
  dict for {name port} $buses {
    lassign $port direction high
    if {$name in $shared} {
      lappend connections ".$name\($name\)"
      continue
    }
    lappend ports copy${copy}_$name
    lappend declarations [format "  %s %s copy%d_%s;" $direction [expr {$high >= 0 ? "\[$high:0\]" : ""}] $copy $name]
    lappend connections ".$name\(copy${copy}_$name\)"
  }
  set instance($copy) "  pws u_pws_$copy ([join $connections {, }]);"
}
set file [open $out/pws_top_check.v w]
puts $file "module pws_top_check ([join $ports {, }]);"
puts $file [join [lsort -unique $declarations] "\n"]
puts $file $instance(0)
puts $file $instance(1)
puts $file "endmodule"
close $file
read_verilog $out/pws_top_check.v
link_design pws_top_check
file delete $out/pws_top_check.v

# floorplan of the top, with the kit's tracks from its own origin
# Both copies sit at R0 on origins that are multiples of 1.728 um in x and 8.64 um in y, the rule of the
# integration notes.
set grid_x [expr {round(1.728 * $dbu)}]
set grid_y [expr {round(8.64 * $dbu)}]
set margin [expr {2 * $grid_y}]
set gap [expr {int(ceil(double($width + round(10 * $dbu)) / $grid_x)) * $grid_x}]
set origins [list [list $margin $margin] [list [expr {$margin + $gap}] $margin]]
set die_x [expr {($margin + $gap + $width + $margin) / double($dbu)}]
set die_y [expr {($margin + $height + $margin) / double($dbu)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] -core_area [list 2.16 2.16 [expr {$die_x - 2.16}] [expr {$die_y - 2.16}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
foreach copy {0 1} {
  set inst [$block findInst u_pws_$copy]
  $inst setOrient R0
  $inst setOrigin {*}[lindex $origins $copy]
  $inst setPlacementStatus FIRM
}

# tracks of the top by layer and direction
proc grid_lines {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines {}
  foreach line [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    dict set lines $line 1
  }
  return $lines
}
set m7 [$tech findLayer M7]
set m7_lines [grid_lines M7 x]
set reserved_origin [expr {round(0.016 * $dbu)}]
set reserved_step [expr {3 * [$m7 getPitch]}]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

foreach copy {0 1} {
  set inst [$block findInst u_pws_$copy]
  lassign [$inst getOrigin] x0 y0

  # signal pins on the top's tracks of their layer
  set off 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set direction [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL" ? "x" : "y"}]
    set centre [expr {$direction eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {![info exists lines($layer,$direction)]} {
      set lines($layer,$direction) [grid_lines $layer $direction]
    }
    if {![dict exists $lines($layer,$direction) $centre]} {
      if {$off < 10} {
        fail "pin [[$iterm getMTerm] getName] of u_pws_$copy at $direction = [expr {$centre / double($dbu)}] um is off the top's $layer tracks"
      }
      incr off
    }
  }

  # M7 obstructions on the top's tracks and the top's reserved tracks open
  set strips {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $m7} {
      continue
    }
    set low [expr {$x0 + [$obstruction xMin]}]
    set high [expr {$x0 + [$obstruction xMax]}]
    set centre [expr {($low + $high) / 2}]
    lappend strips [list $low $high]
    if {![dict exists $m7_lines $centre] || ($centre - $reserved_origin) % $reserved_step == 0} {
      if {$off < 10} {
        fail "M7 obstruction of u_pws_$copy at x = [expr {$centre / double($dbu)}] um is not on an M7 track of the top that the fabric leaves free"
      }
      incr off
    }
  }
  set open 0
  foreach strip $strips {
    lassign $strip low high
    set nearest [expr {$reserved_origin + round(double(($low + $high) / 2 - $reserved_origin) / $reserved_step) * $reserved_step}]
    foreach track [list [expr {$nearest - $reserved_step}] $nearest [expr {$nearest + $reserved_step}]] {
      if {$high > $track - $clearance && $low < $track + $clearance} {
        if {$off < 10} {
          fail "M7 obstruction of u_pws_$copy at [expr {$low / double($dbu)}] um is within spacing of the fabric track at [expr {$track / double($dbu)}] um"
        }
        incr off
      }
    }
  }
  for {set track [expr {$reserved_origin + int(ceil(double($x0 - $reserved_origin) / $reserved_step)) * $reserved_step}]} \
      {$track < $x0 + $width} {incr track $reserved_step} {
    incr open
  }

  # rows of the copy on the top's rows and sites
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set block_core [expr {round(2.16 * $dbu)}]
  if {($x0 + $block_core - $row_x) % [$site getWidth] || ($y0 + $block_core - $row_y) % (2 * [$site getHeight])} {
    fail "the rows of u_pws_$copy are off the top's sites or row pairs"
  }
  puts [format "u_pws_%d at %.3f %.3f um R0: %d signal pins and %d M7 obstructions on the top's tracks, %d fabric tracks open over it, %d off" \
    $copy [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $pins [llength $strips] $open $off]
}

# origins that align every layer, within one period of the rule
# Every track grid of the top is the kit's, as is the block's apart from M7, so a copy lines up when its origin
# moves each of the block's grids onto the top's. The block's M7 grid is its obstruction strips and the
# fabric tracks between them, and its rows start on the core inset from the die.
proc aligned {orient period direction} {
  global tech dbu width height reserved_origin reserved_step
  set size [expr {$direction eq "x" ? $width : $height}]
  set mirrored [expr {($orient eq "MY" && $direction eq "x") || ($orient eq "MX" && $direction eq "y")}]

  # grids as {step {residues}}
  set grids {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set count [expr {$direction eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    set residues {}
    set steps {}
    for {set pattern 0} {$pattern < $count} {incr pattern} {
      lassign [expr {$direction eq "x" ? [$grid getGridPatternX $pattern] : [$grid getGridPatternY $pattern]}] first lines step
      dict set steps $step 1
      dict set residues [expr {$first % $step}] 1
    }
    if {[dict size $steps] != 1} {
      error "$layer has track patterns of several pitches in $direction"
    }
    lappend grids [list [dict keys $steps] [dict keys $residues]]
  }
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set core [expr {round(2.16 * $dbu)}]
  set row_step [expr {$direction eq "x" ? [$site getWidth] : 2 * [$site getHeight]}]
  lappend grids [list $row_step [list [expr {$core % $row_step}]]]
  lappend grids [list $reserved_step [list $reserved_origin]]

  # a block line at r + k step lands at origin + r + k step, or mirrored at origin + size - r - k step
  set found {}
  for {set origin 0} {$origin < $period} {incr origin} {
    set fits 1
    foreach grid $grids {
      lassign $grid step residues
      foreach residue $residues {
        set landed [expr {($mirrored ? $origin + $size - $residue : $origin + $residue) % $step}]
        if {$landed ni $residues} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        break
      }
    }
    if {$fits} {
      lappend found [format %.3f [expr {$origin / double($dbu)}]]
    }
  }
  return $found
}
set r0_x [aligned R0 $grid_x x]
set r0_y [aligned R0 $grid_y y]
set my_x [aligned MY $grid_x x]
set mx_y [aligned MX $grid_y y]
puts "origins in x from 0 to 1.728 um that align every layer: R0 {$r0_x}, MY {$my_x}"
puts "origins in y from 0 to 8.640 um that align every layer: R0 {$r0_y}, MX {$mx_y}"
if {$r0_x ne "0.000" || $r0_y ne "0.000"} {
  fail "R0 copies align at x {$r0_x} and y {$r0_y} within the 1.728 by 8.64 um grid of the integration notes, not at 0 alone"
}
if {[llength $my_x] || [llength $mx_y]} {
  fail "mirrored copies can be aligned (MY at x {$my_x}, MX at y {$mx_y}), which the integration notes rule out"
}

# timing through the models
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name clk_axi -period 2222 [get_ports clk_axi]
set_propagated_clock [all_clocks]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk clk_axi}} {
    set_input_delay 0 -clock clk $port
  }
}
set_output_delay 0 -clock clk [all_outputs]
set_load 4 [all_outputs]

# clock to output of copy 0 at both corners, for the read-back against the netlist
set report [open $out/timing_model.rpt w]
foreach corner {slow fast} {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to [get_ports copy0_*] -corner $corner -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      set name [string range [get_full_name [$end pin]] 6 end]
      puts $report [format "%-5s %-4s %-24s %10.3f" $corner $edge $name [expr {[$end data_arrival_time] * 1e12}]]
    }
  }
}
close $report

foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::worst_slack -corner $corner -$side]
    if {$slack eq "" || abs($slack) > 1e6} {
      fail "no timed path through the models at the $corner corner, $side"
    }
    puts [format "%s %s worst slack through the models with ports at 0 delay: %.1f ps" $corner $side $slack]
  }
}

if {$failures} {
  puts "$failures failures"
  exit 1
}
