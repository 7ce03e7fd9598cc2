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

# the hand-off views as the top reads them
source $::env(FLOW_DIR)/scripts/libraries.tcl
quiet [list read_verilog $out/pws.v]
quiet {link_design pws}
foreach corner {slow fast} {
  quiet [list read_spef -corner $corner $out/pws_$corner.spef]
}
quiet [list read_sdc $out/pws_$mode.sdc]

# the figures of the block's own constraints on its database
set file [open $out/timing_$mode.rpt]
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
# key {pin timing_type table}, value the table's first entry
proc model_arcs {file_name} {
  set arcs {}
  set pin ""
  set type ""
  set table ""
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set arcs $pin {}
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w*)\) \{} $line -> table]} {
    } elseif {[regexp {^\s*values\("\s*([-0-9.eE]+)} $line -> value]} {
      dict set arcs $pin [list $type $table] $value
    }
  }
  close $file
  return $arcs
}

if {$mode eq "func"} {
  foreach corner {slow fast} {
    quiet [list read_liberty -corner $corner $out/pws_$corner.lib]
    set arcs($corner) [model_arcs $out/pws_$corner.lib]
  }

  # supplies are pins of the model and not ports of the netlist
  set supplies {}
  set file [open $out/pws.lef]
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
      lassign $key type table
      if {$type in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
        if {[dict get $fast $key] >= $slow} {
          if {$slower < 10} {
            fail "pin $pin $type $table is [dict get $fast $key] ps at the fast corner and $slow ps at the slow one"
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
}

if {$failures} {
  puts "$failures failures"
  exit 1
}
