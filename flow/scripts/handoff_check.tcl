set mode $::env(MODE)
set out $::env(HANDOFF)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# warnings of a command, printed and counted as failures
proc quiet {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {^(\[WARNING|Warning)}]
  puts [join [concat [lsearch -all -inline -not -regexp [split $text "\n"] {^(\[WARNING|Warning)}] [lrange $warnings 0 4]] "\n"]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings from $command, the first: [lindex $warnings 0]"
  }
  if {$status} {
    error $result
  }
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

# the hand-off views as the top reads them
source [file normalize $::env(FLOW_DIR)/../eco/libraries.tcl]
quiet [list read_verilog [view pws.v]]
quiet {link_design pws}
foreach corner {slow fast} {
  quiet [list read_spef -corner $corner [view pws_$corner.spef]]
}
quiet [list read_sdc [view pws_$mode.sdc]]

# the figures of the block's own constraints on its database
set file [open [view timing_$mode.rpt]]
set checked 0
while {[gets $file line] >= 0} {
  if {![regexp {^(\w+)\s+(max|min)\s+WNS\s+(\S+) ps\s+TNS\s+(\S+) ps$} $line -> corner side wns tns]} {
    fail "unparsed line in timing_$mode.rpt: $line"
    continue
  }
  set read_wns [sta::worst_slack -corner $corner -$side]
  set read_tns [sta::total_negative_slack -corner $corner -$side]
  puts [format "%-5s %s  WNS %12.4f ps  TNS %14.4f ps  read back %12.4f %14.4f" $corner $side $wns $tns $read_wns $read_tns]
  if {abs($read_wns - $wns) > 0.01 || abs($read_tns - $tns) > 0.01} {
    fail "$corner $side slack of the hand-off views differs from the block's own"
  }
  incr checked
}
close $file
if {$checked != 4} {
  fail "timing_$mode.rpt has $checked of 4 figures"
}

# timing models, written from the functional constraints
# key {related pin, timing type, table}, value the table's first entry
proc model_arcs {file_name} {
  set arcs {}
  set pin ""
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set arcs $pin {}
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w*)\) \{} $line -> table]} {
    } elseif {[regexp {^\s*values\("\s*([-0-9.eE]+)} $line -> value]} {
      dict set arcs $pin [list $related $type $table] $value
    }
  }
  close $file
  return $arcs
}

if {$mode eq "func"} {
  foreach corner {slow fast} {
    quiet [list read_liberty -corner $corner [view pws_$corner.lib]]
    set arcs($corner) [model_arcs [view pws_$corner.lib]]
  }

  # supplies are pins of the model and not ports of the netlist
  set supplies {}
  set file [open [view pws.lef]]
  foreach {all name use} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION \w+ ;\n    USE (POWER|GROUND) ;} [read $file]] {
    dict set supplies $name 1
  }
  close $file
  if {![dict size $supplies]} {
    fail "no supply pin in pws.lef"
  }

  set ports {}
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set ports $name [get_property $port direction]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  foreach corner {slow fast} {
    set pins {}
    foreach pin [get_lib_pins pws_$corner/pws/*] {
      if {![dict exists $buses [get_name $pin]] && ![dict exists $supplies [get_name $pin]]} {
        dict set pins [get_name $pin] [get_property $pin direction]
      }
    }
    foreach {name direction} $ports {
      if {![dict exists $pins $name]} {
        fail "port $name of the netlist is not in pws_$corner.lib"
      } elseif {[dict get $pins $name] ne $direction} {
        fail "port $name is $direction in the netlist and [dict get $pins $name] in pws_$corner.lib"
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $ports $name]} {
        fail "pin $name of pws_$corner.lib is not in the netlist"
      }
    }
  }

  # both corners hold the same arcs, and the fast one is faster from the clock
  set compared 0
  set slower 0
  set bare {}
  dict for {pin tables} $arcs(slow) {
    if {![dict exists $arcs(fast) $pin]} {
      continue
    }
    if {![dict size $tables] && ![dict exists $supplies $pin]} {
      lappend bare $pin
    }
    set fast [dict get $arcs(fast) $pin]
    if {[lsort [dict keys $tables]] ne [lsort [dict keys $fast]]} {
      fail "pin $pin has arcs [dict keys $tables] at the slow corner and [dict keys $fast] at the fast one"
      continue
    }
    dict for {key slow} $tables {
      lassign $key related type table
      if {$type in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
        set fast_delay [dict get $fast $key]
        if {$fast_delay >= $slow} {
          if {$slower < 10} {
            fail "pin $pin $type $table is $fast_delay ps at the fast corner and $slow ps at the slow one"
          }
          incr slower
        }
        incr compared
      }
    }
  }
  if {$slower > 10} {
    fail "[expr {$slower - 10}] more delays from the clocks no faster at the fast corner"
  }
  puts "$compared delays from the clocks compared between the models, $slower no faster at the fast corner"
  puts "note: [llength $bare] pins without an arc in the functional mode: [lsort -dictionary $bare]"

  # clock arrival at the register clock pins, {clock corner side edge} to the earliest or latest in ps
  proc clock_extremes {} {
    sta::worst_slack -max
    set extremes {}
    foreach pin [all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
              continue
            }
            set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
            set key [list $clock $corner $side $edge]
            if {![dict exists $extremes $key] || [tcl::mathfunc::$side $arrival [dict get $extremes $key]] != [dict get $extremes $key]} {
              dict set extremes $key $arrival
            }
          }
          $paths finish
        }
      }
    }
    return $extremes
  }

  # netlist arrival at the outputs, {corner side edge port} to ps
  proc output_arrivals {} {
    set arrivals {}
    foreach corner {slow fast} {
      foreach side {min max} {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -${edge}_to [all_outputs] -corner $corner -path_delay $side \
              -group_path_count 100000 -endpoint_path_count 1] {
            dict set arrivals [list $corner $side $edge [get_full_name [$end pin]]] [expr {[$end data_arrival_time] * 1e12}]
          }
        }
      }
    }
    return $arrivals
  }

  # models against the netlist
  # write_timing_model leaves the derate off the clock tree arcs, so those are checked against the netlist with no
  # derate on the clock network. A model that counted a driver on the clock port is off in every one of them (10 ps
  # at the fast corner). timing_model.rpt holds the arrivals at the outputs of a top that instantiates the
  # models, with propagated clocks and 4 fF on each output, and they are compared with the netlist timed with the
  # block's derates. A model written with another corner's cells is 100 ps or more off at every output. Single outputs differ by up to
  # about 30 ps in either direction, since a model lumps the wire from the last cell to the port and takes no derate
  # on its clock part, so they are held to 40 ps.
  set model {}
  set file [open [view timing_model.rpt]]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 4} {
      fail "unparsed line in timing_model.rpt: $line"
      continue
    }
    lassign $line corner edge name arrival
    dict set model $corner $edge $name $arrival
  }
  close $file

  set derated_extremes [clock_extremes]
  set derated [output_arrivals]
  set_timing_derate -clock -early 1.0
  set_timing_derate -clock -late 1.0
  set plain_extremes [clock_extremes]

  foreach corner {slow fast} {
    foreach clock {clk clk_axi} {
      foreach side {min max} {
        foreach edge {rise fall} {
          set key [list {} ${side}_clock_tree_path cell_$edge]
          set netlist_key [list $clock $corner $side $edge]
          if {![dict exists $arcs($corner) $clock $key] || ![dict exists $plain_extremes $netlist_key]} {
            fail "no $side clock tree $edge of $clock at the $corner corner in pws_$corner.lib or the netlist"
            continue
          }
          set arc [dict get $arcs($corner) $clock $key]
          set netlist [dict get $plain_extremes $netlist_key]
          puts [format "%-5s %-7s %s %s clock tree %7.1f ps in pws_%s.lib, %7.1f ps in the netlist, %7.1f ps with the block's derates" \
            $corner $clock $side $edge $arc $corner $netlist [dict get $derated_extremes $netlist_key]]
          if {abs($arc - $netlist) > 1.0} {
            fail "$side clock tree $edge of $clock is [format %+.1f [expr {$arc - $netlist}]] ps off the netlist in pws_$corner.lib"
          }
        }
      }
    }

    set offsets {}
    set early_worst {0 ""}
    set far 0
    foreach edge {rise fall} {
      foreach port [all_outputs] {
        set name [get_full_name $port]
        set key [list $corner max $edge $name]
        if {![dict exists $derated $key]} {
          continue
        }
        if {![dict exists $model $corner $edge $name]} {
          fail "$name $edge has an arrival in the netlist at the $corner corner and none through the models"
          continue
        }
        set through [dict get $model $corner $edge $name]
        set offset [expr {$through - [dict get $derated $key]}]
        lappend offsets $offset
        if {abs($offset) > 40} {
          if {$far < 10} {
            fail [format "%s %s clock to output is %.1f ps through pws_%s.lib, %+.1f ps off the netlist" \
              $name $edge $through $corner $offset]
          }
          incr far
        }
        set early_key [list $corner min $edge $name]
        if {[dict exists $derated $early_key] && $through - [dict get $derated $early_key] > [lindex $early_worst 0]} {
          set early_worst [list [expr {$through - [dict get $derated $early_key]}] "$name $edge"]
        }
      }
    }
    if {$far > 10} {
      fail "[expr {$far - 10}] more outputs whose clock to output through pws_$corner.lib is over 40 ps off the netlist"
    }
    if {![llength $offsets]} {
      fail "no clock-to-output delay of pws_$corner.lib compared with the netlist"
      continue
    }
    set sorted [lsort -real $offsets]
    puts [format "%s: %d clock-to-output delays through the model against the netlist, median %+.1f ps, from %+.1f to %+.1f ps" \
      $corner [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0] [lindex $sorted end]]
    puts [format "note: %s model clock to output up to %.1f ps above the early arrival of the netlist (%s)" \
      $corner {*}$early_worst]
  }
}

if {$failures} {
  puts "$failures failures"
  exit 1
}
