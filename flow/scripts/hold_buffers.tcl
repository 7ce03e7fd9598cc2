if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  error "DB must name a readable database"
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "$::env(DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^([^/]+)/} $name -> unit]} {
    return top
  }
  regexp {^(\w+\[\d+\])\.\w+$} $unit -> unit
  return $unit
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst {pin ""}} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return $iterm
    }
  }
  return ""
}

# Hold repair names its buffers hold<N>, under a module path where the net lies inside one. Setup repair and
# repair_design name theirs rebuffer, split, wire and load_slew, and synthesis numbers its own.
proc is_hold {inst} {
  expr {[regexp {(^|/)hold\d+$} [$inst getName]] && [is_buffer [$inst getMaster]]}
}

# clock of a pin: up its net through buffers, inverters and clock gates to a port
proc clock_of {net} {
  global clock_memo
  if {$net eq "NULL" || $net eq ""} {
    return ?
  }
  set name [$net getName]
  if {[info exists clock_memo($name)]} {
    return $clock_memo($name)
  }
  set clock ?
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock [$bterm getName]
    }
  }
  if {$clock eq "?"} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set clock [clock_of [[input_of $inst CLK] getNet]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set clock [clock_of [[input_of $inst] getNet]]
      }
    }
  }
  set clock_memo($name) $clock
  return $clock
}

# The ports carry no clock in the database, so they take the clock of their input or output delay in the
# functional constraints: the AXI ports clk_axi, all others clk.
proc port_clock {port} {
  expr {[string match axi_* $port] ? "clk_axi" : "clk"}
}

proc regfile_group {pin} {
  regsub {_in(\[\d+\])?$} $pin {} group
  return $group
}

# Endpoints behind a net, as {class unit clock route} past buffers and inverters, and on through logic gates to
# the sequential pins of their fanout cone, whose route is then "logic". The set of each net is kept, since the
# cones overlap.
proc endpoints_of {net} {
  global endpoint_memo
  set name [$net getName]
  if {[info exists endpoint_memo($name)]} {
    return $endpoint_memo($name)
  }
  set endpoint_memo($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list "output port" port [port_clock [$bterm getName]] direct]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    set unit [unit_of [$inst getName]]
    if {[string match SDFH* $master_name]} {
      set clock [clock_of [[input_of $inst CLK] getNet]]
      switch -- $pin {
        SI {lappend found [list "flop SI (shift)" $unit $clock direct]}
        D {lappend found [list "flop D (func)" $unit $clock direct]}
        default {lappend found [list "flop $pin" $unit $clock direct]}
      }
    } elseif {[string match DLL* $master_name] || [string match DHL* $master_name]} {
      lappend found [list "lockup latch" $unit [clock_of [[input_of $inst CLK] getNet]] direct]
    } elseif {[$master isBlock]} {
      set clock_pin [expr {[string match r* $pin] ? "rclk" : "wclk"}]
      lappend found [list "register file [regfile_group $pin]" $unit \
        [clock_of [[input_of $inst $clock_pin] getNet]] direct]
    } elseif {[string match ICG* $master_name]} {
      lappend found [list "clock gate $pin" $unit [clock_of [[input_of $inst CLK] getNet]] direct]
    } else {
      set through [is_repeater $master]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach end [endpoints_of [$output getNet]] {
          lappend found [expr {$through ? $end : [lreplace $end 3 3 logic]}]
        }
      }
    }
  }
  set found [lsort -unique $found]
  set endpoint_memo($name) $found
  return $found
}

# Starts before a net, as {class clock} back through buffers and inverters, and on through logic gates to the
# sequential outputs and ports of their fanin cone.
proc launches_of {net} {
  global launch_memo
  set name [$net getName]
  if {[info exists launch_memo($name)]} {
    return $launch_memo($name)
  }
  set launch_memo($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      regsub {\[\d+\]$} [$bterm getName] {} port
      lappend found [list "input port $port" [port_clock $port]]
    }
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDFH* $master_name]} {
      lappend found [list "flop QN" [clock_of [[input_of $inst CLK] getNet]]]
    } elseif {[string match DLL* $master_name] || [string match DHL* $master_name]} {
      lappend found [list "lockup latch" [clock_of [[input_of $inst CLK] getNet]]]
    } elseif {[$master isBlock]} {
      lappend found [list "register file output" [clock_of [[input_of $inst rclk] getNet]]]
    } elseif {[string match TIE* $master_name]} {
      lappend found [list "tie cell" none]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[launches_of [$input getNet]]
        }
      }
    }
  }
  if {[llength $found] == 0} {
    lappend found {undriven none}
  }
  set found [lsort -unique $found]
  set launch_memo($name) $found
  return $found
}

# hold buffers, and names that look like one but are not a plain buffer
set holds {}
set odd {}
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[^/]*$} [$inst getName]]} {
    continue
  }
  if {[is_hold $inst]} {
    lappend holds $inst
    dict incr masters [[$inst getMaster] getName]
  } else {
    lappend odd $inst
  }
}
if {[llength $holds] == 0} {
  error "no hold buffer (hold<N> on a BUF or HB cell) in $::env(DB)"
}

# chains: a head is a hold buffer whose input is not driven by another one
set heads {}
foreach inst $holds {
  set net [[input_of $inst] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_hold [$driver getInst]]} {
    lappend heads $inst
  }
}

proc summary {kinds} {
  set kinds [lsort -unique $kinds]
  switch [llength $kinds] {
    0 {return ?}
    1 {return [lindex $kinds 0]}
    2 {return [join $kinds " + "]}
    default {return "three or more kinds"}
  }
}

# walk each chain from its head, and give every buffer its own endpoints
set count {}
set area {}
set classified 0
foreach class {"flop SI (shift)" "flop D (func)" "output port" "lockup latch"} {
  dict set count endpoint $class 0
  dict set area endpoint $class 0.0
}
proc tally {table key number size} {
  upvar count count area area
  if {![dict exists $count $table $key]} {
    dict set count $table $key 0
    dict set area $table $key 0.0
  }
  dict set count $table $key [expr {[dict get $count $table $key] + $number}]
  dict set area $table $key [expr {[dict get $area $table $key] + $size}]
}
foreach head $heads {
  set starts [launches_of [[input_of $head] getNet]]
  set launch [summary [lmap start $starts {lindex $start 0}]]
  set launch_clock [summary [lsearch -all -inline -not -exact [lmap start $starts {lindex $start 1}] none]]
  set level [list $head]
  set depth 0
  set members 0
  while {[llength $level] > 0} {
    incr depth
    set next {}
    foreach inst $level {
      incr members
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      set ends {}
      if {$output ne "" && $output ne "NULL"} {
        set ends [endpoints_of $output]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
            lappend next [$iterm getInst]
          }
        }
      }
      set master [$inst getMaster]
      set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set classes [lsort -unique [lmap end $ends {lindex $end 0}]]
      set clocks [lmap end $ends {lindex $end 2}]
      set units [lsort -unique [lmap end $ends {lindex $end 1}]]
      set routes [lsort -unique [lmap end $ends {lindex $end 3}]]
      set class [summary $classes]
      set capture [summary $clocks]
      set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "several"}]
      tally endpoint $class 1 $size
      tally launch $launch 1 $size
      tally clocks "$launch_clock -> $capture" 1 $size
      tally unit $unit 1 $size
      tally route [join $routes " and "] 1 $size
      incr classified
    }
    set level $next
  }
  set length [expr {$depth > 3 ? "4 or more" : $depth}]
  tally chains $length 1 0.0
  tally chain_members $length $members 0.0
}
if {$classified != [llength $holds]} {
  error "$classified of [llength $holds] hold buffers lie on a chain from a head"
}

# report
set lines {}
set total_area 0.0
foreach inst $holds {
  set master [$inst getMaster]
  set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend lines "hold buffers in $::env(DB), block [$block getName]"
lappend lines "connectivity alone, no Liberty or timing read: a buffer whose cone reaches several kinds of endpoint is"
lappend lines "listed under their combination, and the clocks are traced from the clock pins to the ports"
lappend lines [format "  recognised (hold<N> on a BUF or HB cell) %7d  %9.2f um2" [llength $holds] $total_area]
lappend lines [format "  ambiguous (hold* on another cell)        %7d" [llength $odd]]
foreach inst [lrange $odd 0 9] {
  lappend lines "    [$inst getName] [[$inst getMaster] getName]"
}
foreach master [lsort [dict keys $masters]] {
  lappend lines [format "  %-40s %7d" $master [dict get $masters $master]]
}

proc table {title key_title table {limit 0}} {
  upvar count count area area lines lines
  set rows {}
  dict for {key number} [dict get $count $table] {
    lappend rows [list $key $number [dict get $area $table $key]]
  }
  set rows [lsort -integer -decreasing -index 1 $rows]
  if {$limit > 0} {
    set rows [lrange $rows 0 [expr {$limit - 1}]]
  }
  set total 0
  dict for {key number} [dict get $count $table] {
    incr total $number
  }
  lappend lines "" $title [format "  %-40s %7s %7s %10s" $key_title buffers share "area um2"]
  foreach row $rows {
    lassign $row key number size
    lappend lines [format "  %-40s %7d %6.1f%% %10.2f" $key $number [expr {100.0 * $number / $total}] $size]
  }
}
table "by endpoint (forward from the chain through buffers, inverters and logic)" endpoint endpoint
table "by launch (back from the chain's input through buffers, inverters and logic)" launch launch
table "by clock, launch -> capture (ports take the clock of their port delay)" clocks clocks
table "by route to the endpoints" route route
table "by endpoint unit, top 10" unit unit 10

lappend lines "" "chains (hold buffers in series from the head)" [format "  %-40s %7s %7s" length chains buffers]
foreach length {1 2 3 {4 or more}} {
  set chain_count [expr {[dict exists $count chains $length] ? [dict get $count chains $length] : 0}]
  set member_count [expr {[dict exists $count chain_members $length] ? [dict get $count chain_members $length] : 0}]
  lappend lines [format "  %-40s %7d %7d" $length $chain_count $member_count]
}

set text [join $lines \n]
puts $text
if {[info exists ::env(OUT)]} {
  set report [open $::env(OUT) w]
  puts $report $text
  close $report
}
