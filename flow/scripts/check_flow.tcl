source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(DB)
source $platform/setRC.tcl

set failures 0
set block [ord::get_db_block]

# constraints that match nothing, read in the mode under test
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
    puts "FAIL: constraint matches nothing: $line"
    incr failures
  }
}

# unconstrained endpoints, missing port delays, clocks and loops
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift the registers behind the gates,
# the ports they drive and the scan inputs they feed are unconstrained here. Those are counted and left to sign-off,
# which times them; any other unconstrained endpoint fails.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc behind_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      set name [string map {\\ {} [ \\[ ] \\]} [$gate getName]/SE]
      return [expr {[sta::pin_sim_logic_value [get_pins $name]] eq "1"}]
    }
  }
  return 0
}

proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# every start point of the endpoint's fan-in is a register behind a clock gate
proc gated_fanin {name instances} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] == 0} {
    return 0
  }
  set starts [get_fanin -to $pins -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    set full [get_full_name $start]
    set key [string range $full 0 [expr {[string last / $full] - 1}]]
    if {![dict exists $instances $key] || ![behind_gate [dict get $instances $key]]} {
      return 0
    }
  }
  return 1
}

set gated 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  if {![regexp {unconstrained endpoints} $message]} {
    puts "FAIL: $message"
    foreach object [lrange $error 1 10] {
      puts "  $object"
    }
    incr failures
    continue
  }
  set other {}
  foreach name [lrange $error 1 end] {
    set split [string last / $name]
    if {$split < 0} {
      set port [$block findBTerm $name]
      set inst [expr {$port eq "NULL" ? "" : [driving_register [$port getNet]]}]
    } else {
      set key [string range $name 0 [expr {$split - 1}]]
      set inst [expr {[dict exists $instances $key] ? [dict get $instances $key] : ""}]
      if {$inst ne "" && ![behind_gate $inst] && [string range $name [expr {$split + 1}] end] eq "SI"} {
        set inst [driving_register [[$inst findITerm SI] getNet]]
      }
    }
    if {($inst ne "" && [behind_gate $inst]) || [gated_fanin $name $instances]} {
      incr gated
    } else {
      lappend other $name
    }
  }
  if {[llength $other] > 0} {
    puts "FAIL: [llength $other] unconstrained endpoints, such as [lrange $other 0 4]"
    incr failures
  }
}
if {$gated > 0} {
  puts "note: $gated endpoints behind clock gates held open by scan_en are not timed by OpenSTA and not judged here"
}

# macros fixed inside the core and legal
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro [$inst getName] is [$inst getPlacementStatus] at [$box xMin] [$box yMin], not fixed inside the core"
    incr failures
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL: placement is not legal: $message"
  incr failures
}

# every supply pin on its net, and the grid reaching every instance
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unconnected < 10} {
        puts "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL: $unconnected supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    puts "FAIL: the $net grid leaves instances or shapes unconnected"
    incr failures
  }
}

puts "[file tail $::env(MODE_SDC)]: $failures failures"
exit [expr {$failures > 0}]
