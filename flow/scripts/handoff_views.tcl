set view $::env(VIEW)
set out $::env(HANDOFF)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set platform $::env(PLATFORM_DIR)
file mkdir $out

# libraries
# With both corners loaded, write_timing_model -scene fast gives the fast model the clock-to-output delays of the
# slow corner, so a model session reads the libraries of its own corner only. The files are those of
# eco/libraries.tcl.
if {$view in {slow fast}} {
  set process [dict get {slow SS fast FF} $view]
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        error "[llength $files] files of the $family $vt library at $process in $lib_dir, not one"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
} elseif {$view in {func shift}} {
  source [file normalize $::env(FLOW_DIR)/../eco/libraries.tcl]
} elseif {$view ne "layout"} {
  error "VIEW must be layout, slow, fast, func or shift, not $view"
}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {$view eq "layout"} {
  set failures 0
  proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
  }
  proc microns {value} {
    return [expr {$value / double($::dbu)}]
  }

  # rectangles of a LEF file on the given layers, with their pin or OBS and its use, in database units
  proc lef_rects {file_name layers} {
    set rects {}
    set owner ""
    set use ""
    set layer ""
    set file [open $file_name]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {$layer in $layers} {
          lappend rects [list $owner $use $layer [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
        }
      } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      } elseif {[regexp {^  PIN (\S+)} $line -> owner]} {
        set use SIGNAL
      } elseif {[regexp {^  OBS} $line]} {
        set owner OBS
        set use ""
      } else {
        regexp {^\s*USE (\S+) ;} $line -> use
      }
    }
    close $file
    return $rects
  }

  # abstract
  # M1 to M6 are left with no track that the top could use, so those layers are obstructed whole. M7 is obstructed
  # track by track instead: every third M7 track belongs to the fabric above the block, and the obstruction that
  # write_abstract_lef gives M7 in either mode also covers those.
  write_abstract_lef -bloat_occupied_layers $out/pws.lef

  set m7 [[ord::get_db_tech] findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set strips ""
  set tracks {}
  foreach x [[$block findTrackGrid $m7] getGridX] {
    dict set tracks $x 1
    append strips [format "     RECT  %s %s %s %s ;\n" [microns [expr {$x - $half}]] [microns [$die yMin]] \
      [microns [expr {$x + $half}]] [microns [$die yMax]]]
  }
  set file [open $out/pws.lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set head [string range $text 0 $start-1]
  set obstructions [string range $text $start end]
  if {$start < 0 || [regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*\n} $obstructions "\\1$strips" obstructions] != 1} {
    error "no M7 obstruction of one rectangle in $out/pws.lef"
  }
  set file [open $out/pws.lef w]
  puts -nonewline $file $head$obstructions
  close $file

  # reserved tracks open in the abstract
  set origin [expr {round(0.016 * $dbu)}]
  set pitch [$m7 getPitch]
  set clearance [expr {$half + [$m7 getSpacing]}]
  set rects [lef_rects $out/pws.lef M7]
  set close 0
  foreach rect $rects {
    lassign $rect owner use layer x0 y0 x1 y1
    set nearest [expr {$origin + round(double(($x0 + $x1) / 2 - $origin) / (3 * $pitch)) * 3 * $pitch}]
    foreach x [list [expr {$nearest - 3 * $pitch}] $nearest [expr {$nearest + 3 * $pitch}]] {
      if {$x1 > $x - $clearance && $x0 < $x + $clearance} {
        if {$close < 10} {
          fail "M7 rectangle of $owner at [microns $x0] to [microns $x1] um is within spacing of the reserved track at [microns $x] um"
        }
        incr close
      }
    }
  }
  puts "[llength $rects] M7 rectangles in the abstract, $close near reserved tracks"

  set above [lef_rects $out/pws.lef {V7 M8 V8 M9 Pad}]
  if {[llength $above]} {
    fail "[llength $above] rectangles of the abstract above M7, the first [lindex $above 0]"
  }

  # every M7 shape of the block under the obstruction
  # The routing obstructions over the reserved tracks only keep the block's own router off them, so they are
  # removed from this session's copy of the database before its shapes are written exactly.
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $out/exact.lef
  set shapes [lef_rects $out/exact.lef M7]
  file delete $out/exact.lef
  set outside 0
  foreach rect $shapes {
    lassign $rect owner use layer x0 y0 x1 y1
    set x [expr {$origin + round(double(($x0 + $x1) / 2 - $origin) / $pitch) * $pitch}]
    if {![dict exists $tracks $x] || $x0 < $x - $half || $x1 > $x + $half || $y0 < [$die yMin] || $y1 > [$die yMax]} {
      if {$outside < 10} {
        fail "M7 shape of $owner at [microns $x0] [microns $y0] [microns $x1] [microns $y1] um is outside the obstruction of the abstract"
      }
      incr outside
    }
  }
  puts "[llength $shapes] M7 shapes of the block, $outside outside the obstruction"

  # M1 to M6 obstructed whole
  set whole {}
  foreach rect [lef_rects $out/pws.lef {M1 M2 M3 M4 M5 M6}] {
    lassign $rect owner use layer x0 y0 x1 y1
    if {$owner eq "OBS" && [list $x0 $y0 $x1 $y1] eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      dict set whole $layer 1
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![dict exists $whole $layer]} {
      fail "$layer is not obstructed over the whole die in the abstract"
    }
  }

  # supply pins on the M7 straps
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          lappend straps [list $net M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set pins [lmap rect [lef_rects $out/pws.lef M7] {
      if {[lindex $rect 0] ne $net} continue
      concat [lindex $rect 0] [lrange $rect 2 end]
    }]
    if {![llength $straps] || [lsort $straps] ne [lsort $pins]} {
      fail "$net has [llength $straps] M7 straps in the layout and [llength $pins] M7 rectangles in the abstract, not the same"
    }
    puts "$net: [llength $pins] M7 strap pins"
  }

  # pin order
  # North runs west to east, east south to north and west north to south, as the pins were placed. The slice of
  # a TLB port bit and the port of a walker port bit follow from the bit and the field width.
  proc port_group {name} {
    set widths {tlb_req_data 54 tlb_req_credit_tag 8 tlb_cpl_data 22 wlk_req_data 51 wlk_cpl_data 12}
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      return {west 0}
    }
    set group [expr {[dict exists $widths $bus] ? $bit / [dict get $widths $bus] : $bit}]
    switch -glob $bus {
      tlb_* { return [list north $group] }
      wlk_* { return [list east $group] }
      default { return {west 0} }
    }
  }

  set edges {north {} east {} south {} west {}}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      fail "port $name has [llength $boxes] pin shapes, not one"
      continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
      set edge north
      set key $x
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set key $y
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set key $x
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      set key [expr {-$y}]
    } else {
      fail "port $name is not at the die edge"
      continue
    }
    lassign [port_group $name] side group
    if {$edge ne $side} {
      fail "port $name is on the $edge edge, not the $side edge"
    }
    dict lappend edges $edge [list $key $group $name [[$box getTechLayer] getName] [microns $x] [microns $y]]
  }

  set file [open $out/pws_pins.txt w]
  puts $file "# pin order of pws, written by flow/scripts/handoff_views.tcl from the final database"
  puts $file "# edge, place along the edge, port, layer, pin centre x and y (um)"
  dict for {edge pins} $edges {
    set place 0
    set last -1
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin key group name layer x y
      if {$group < $last} {
        set unit [expr {$edge eq "north" ? "slice" : "port"}]
        fail "port $name of $unit $group comes after $unit $last along the $edge edge"
      }
      set last $group
      puts $file [format "%-5s %4d  %-24s %-3s %9.3f %9.3f" $edge [incr place] $name $layer $x $y]
    }
  }
  close $file

  # the pin order given to the top
  # The committed copy is what the top has planned its side of the pins with, so any move fails here until it
  # is renewed from this file.
  proc order_lines {file_name} {
    set file [open $file_name]
    set lines [lsearch -all -inline -not -regexp [split [string trim [read $file]] "\n"] {^#}]
    close $file
    return $lines
  }
  set written [order_lines $out/pws_pins.txt]
  if {![file exists $::env(PIN_ORDER)]} {
    fail "no committed pin order at $::env(PIN_ORDER)"
  } elseif {[set committed [order_lines $::env(PIN_ORDER)]] ne $written} {
    set index 0
    while {[lindex $committed $index] eq [lindex $written $index]} {
      incr index
    }
    fail "pin order differs from $::env(PIN_ORDER) from its line [expr {$index + 1}] of ports: [lindex $written $index]"
  }

  # pins of the abstract where the pin order puts them
  set order {}
  foreach line $written {
    lassign $line edge place name layer x y
    dict set order $name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  set found {}
  foreach rect [lef_rects $out/pws.lef [lsort -unique [lmap place [dict values $order] {lindex $place 0}]]] {
    lassign $rect name use layer x0 y0 x1 y1
    if {$use ne "SIGNAL" || [dict exists $found $name]} {
      continue
    }
    dict set found $name 1
    set place [list $layer [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]]
    if {![dict exists $order $name]} {
      fail "pin $name of the abstract is not in the pin order"
    } elseif {[dict get $order $name] ne $place} {
      fail "pin $name is at $place in the abstract and at [dict get $order $name] in the pin order"
    }
  }
  foreach name [dict keys $order] {
    if {![dict exists $found $name]} {
      fail "pin $name of the pin order is not in the abstract"
    }
  }
  puts "[dict size $found] signal pins of the abstract, [dict size $order] in the pin order"

  # netlists
  # Taps, fill and decaps have no signal pin and no timing view, so the netlist for timing leaves them out. The
  # netlist with supplies keeps every instance of the layout.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  puts "left out of pws.v: $physical"
  write_verilog -remove_cells $physical $out/pws.v
  write_verilog -include_pwr_gnd $out/pws_pg.v

  if {$failures} {
    puts "$failures failures"
    exit 1
  }
  exit
}

# routing and clock tree
set unrouted 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr routed
  }
}
if {$unrouted && !$estimate} {
  error "$unrouted of [expr {$routed + $unrouted}] nets in $::env(DB) have no routing, so it can't be extracted; ESTIMATE=1 takes placement parasitics instead"
}

# The clock ports of a built tree drive only its first buffers or inverters.
set tree 1
foreach port {clk clk_axi} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set tree 0
    }
  }
}
if {!$tree} {
  if {!$estimate} {
    error "$::env(DB) has no clock tree"
  }
  puts "note: $::env(DB) has no clock tree, so the views take ideal clocks"
}
set ::clock_tree_built $tree

# parasitics
if {$view in {slow fast}} {
  set spef $out/pws_$view.spef
  if {$estimate} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    puts "note: $spef holds placement estimates"
  } else {
    # the kit has one set of extraction rules, so both corners get the same parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/pws_$corner.spef
  }
}

# constraints without drivers on the clock ports
# write_timing_model counts a port's driving cell into every arc from that port, and for a clock port that is
# every arc of the model (about 25 ps). The top drives the clock pins from its own tree, so no view takes a driving
# cell on a clock port. The models take none on any port, because the top times its drivers itself and a driver
# counted into the scalar hold arcs would shorten them. OpenSTA can't remove a driving cell once set, so
# set_driving_cell is filtered while the constraints are read.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  if {$::view in {slow fast}} {
    return
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set mode_sdc [expr {$view eq "shift" ? "shift" : "func"}]
read_sdc $::env(FLOW_DIR)/constraints/$mode_sdc.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

# timing model
# The top times its clock arrival at the pins itself, so the source latency is 0.
if {$view in {slow fast}} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name pws_$view -cell_name pws $out/pws_$view.lib
  exit
}

# constraints
# The mode's constraints measure the clock arrival through a tool file of this machine. write_sdc keeps what that
# resolved, a reference register for every port delay, so the copy stands alone.
write_sdc -no_timestamp $out/pws_$view.sdc

# write_sdc leaves the units to the reader, and its figures are in ps and fF
set file [open $out/pws_$view.sdc]
set text [read $file]
close $file
if {[regsub {\ncurrent_design pws\n} $text "\ncurrent_design pws\nset_units -time ps -capacitance fF\n" text] != 1} {
  error "no current_design in $out/pws_$view.sdc"
}
set file [open $out/pws_$view.sdc w]
puts -nonewline $file $text
close $file

# figures for the read-back
set report [open $out/timing_$view.rpt w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $report [format "%-5s %s  WNS %12.4f ps  TNS %14.4f ps" $corner $side \
      [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
  }
}
close $report
