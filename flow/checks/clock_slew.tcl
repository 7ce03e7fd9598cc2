# slew at every pin of the clock trees against the SDC's clock-path limit, in one mode at both corners
if {[catch {
  set sdc $::env(MODE_SDC)
  set file [open $sdc]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  if {![regexp -line {^\s*set_max_transition\s} $text]} {
    puts "not needed: [file tail $sdc] has no set_max_transition, so no clock path has a slew limit"
    exit 0
  }

  source [file join [file dirname [info script]] session.tcl]
  require_clock_tree $block

  # Every limit that the SDC puts on a clock path is kept per clock. A plain set_max_transition on a clock
  # covers its clock path too.
  set limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    global limits
    sdc_set_max_transition {*}$args
    set flags [lsearch -all -inline -glob $args -*]
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
      return
    }
    sta::parse_clk_cell_port_args $objects clocks cells ports
    set limit [sta::time_ui_sta $value]
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
        dict set limits $name $limit
      }
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[dict size $limits] == 0} {
    puts "not needed: the set_max_transition commands of [file tail $sdc] limit no clock path"
    exit 0
  }
  dict for {name limit} $limits {
    puts [format "clock-path slew limit of %s: %.1f ps (rise and fall alike, the tighter if they differ)" $name [expr {1e12 * $limit}]]
  }
  sta::worst_slack -max

  set pins [lmap port [get_ports *] {sta::get_port_pin $port}]
  lappend pins {*}[get_pins -hierarchical *]
  set checked {}
  set worst {}
  set over 0
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      continue
    }
    set arrivals [clock_arrivals $pin]
    foreach corner {slow fast} {
      set limit ""
      dict for {key times} $arrivals {
        lassign $key clock at
        if {$at eq $corner && [dict exists $limits $clock]} {
          set limit [expr {$limit eq "" ? [dict get $limits $clock] : min($limit, [dict get $limits $clock])}]
        }
      }
      if {$limit eq ""} {
        continue
      }
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
          set text [$vertex slew_scenes_string $transition [list [sta::find_scene $corner]] max 0 6]
          if {![string is double -strict $text]} {
            error "unreadable slew '$text' at [get_full_name $pin]"
          }
          set slew [expr {max($slew, [sta::time_ui_sta $text])}]
        }
      }
      dict incr checked $corner
      if {![dict exists $worst $corner] || $slew - $limit > [lindex [dict get $worst $corner] 0] - [lindex [dict get $worst $corner] 1]} {
        dict set worst $corner [list $slew $limit [get_full_name $pin]]
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          puts [format "  %s %s slew %.1f ps over its limit %.1f ps" $corner [get_full_name $pin] [expr {1e12 * $slew}] \
            [expr {1e12 * $limit}]]
        }
      }
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $checked $corner]} {
      error "no clock pin under a limit at the $corner corner"
    }
    lassign [dict get $worst $corner] slew limit name
    puts [format "%-5s %6d clock pins, worst %s at %.1f ps against %.1f ps" $corner [dict get $checked $corner] \
      $name [expr {1e12 * $slew}] [expr {1e12 * $limit}]]
  }
  if {$over > 0} {
    puts "fail: $over clock pins over the clock-path slew limit of [file tail $sdc] ($parasitics)"
    exit 1
  }
  puts "pass: every clock pin within the clock-path slew limit of [file tail $sdc] at both corners ($parasitics)"
} message]} {
  puts "fail: could not run: $message"
  exit 1
}
