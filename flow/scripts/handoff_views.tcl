set view $::env(VIEW)
set out $::env(HANDOFF)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set platform $::env(PLATFORM_DIR)
file mkdir $out

# libraries
# With both corners loaded, write_timing_model gave the fast model the slow clock-to-output, so a model session
# reads the libraries of its own corner only.
if {$view in {slow fast}} {
  set process [dict get {slow SS fast FF} $view]
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*.lib*]
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
} elseif {$view in {func shift}} {
  source $::env(FLOW_DIR)/scripts/libraries.tcl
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

  # pins where the pin order puts them
  set order {}
  set file [open $out/pins.rpt]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 4} {
      fail "unparsed line in pins.rpt: $line"
      continue
    }
    lassign $line name layer x y
    dict set order $name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $file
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

# timing model
# write_timing_model counts a port's driving cell into every arc and keeps the source latency of the clocks, and
# the top times both itself. OpenSTA can't remove a driving cell, so set_driving_cell is skipped while the
# constraints are read.
if {$view in {slow fast}} {
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $::env(FLOW_DIR)/constraints/func.sdc
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name pws_$view -cell_name pws $out/pws_$view.lib
  exit
}

# constraints
# The mode's constraints measure the clock arrival through a tool file of this machine. write_sdc keeps what that
# resolved, a reference register for every port delay, so the copy stands alone.
read_sdc $::env(FLOW_DIR)/constraints/$view.sdc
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
