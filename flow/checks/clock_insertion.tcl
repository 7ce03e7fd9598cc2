# insertion delay of clk and clk_axi at the port registers, func mode, both corners
if {[catch {
  source [file join [file dirname [info script]] session.tcl]

  require_clock_tree $block
  if {![file readable $::env(FUNC_SDC)]} {
    error "cannot read $::env(FUNC_SDC)"
  }
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  # The source latency (the arrival window of clk_axi) is set to zero, so the figures are the trees' own.
  set_clock_latency -source 0 [all_clocks]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {![dict exists $macros [[$instance cell] name]]} {
      dict set clock_pins $instance $pin
    }
  }

  # port registers: capture from an input or launch to an output
  set ports {}
  set from_inputs 0
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set instance [[get_property $path endpoint] instance]
    if {$instance ne "NULL" && [dict exists $clock_pins $instance] && ![dict exists $ports $instance]} {
      dict set ports $instance [dict get $clock_pins $instance]
      incr from_inputs
    }
  }
  set outputs [lmap port [all_outputs] {sta::get_port_pin $port}]
  set to_outputs 0
  foreach pin [sta::find_fanin_pins $outputs 1 1 0 0 0 0] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [dict exists $clock_pins $instance] && [dict get $clock_pins $instance] eq $pin} {
      incr to_outputs
      dict set ports $instance $pin
    }
  }
  puts "port registers: [dict size $ports], $from_inputs capture from inputs, $to_outputs launch to outputs,\
 [expr {$from_inputs + $to_outputs - [dict size $ports]}] do both"

  # insertion of a register: midway between the early and late arrival of the clock's rising edge
  set insertion {}
  dict for {instance pin} $ports {
    set arrivals [clock_arrivals $pin]
    set clocks {}
    dict for {key times} $arrivals {
      lassign $key clock corner edge
      if {$edge eq "rise"} {
        lassign $times early late
        dict lappend insertion [list $clock $corner] [expr {($early + $late) / 2.0 - 1e12 * [[sta::find_clock $clock] time rise]}]
        dict set clocks $clock 1
      }
    }
    if {[dict size $clocks] != 1} {
      error "port register [get_full_name $pin] is reached by [dict size $clocks] clocks"
    }
  }

  set spreads {}
  foreach corner {slow fast} {
    foreach clock {clk clk_axi} {
      if {![dict exists $insertion [list $clock $corner]]} {
        error "no port register of $clock at the $corner corner"
      }
      set values [dict get $insertion [list $clock $corner]]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $corner $clock $mean
      puts [format "%-5s %-8s %5d port registers  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
        $corner $clock [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    set spread [expr {[dict get $means $corner clk_axi] - [dict get $means $corner clk]}]
    puts [format "%-5s mean insertion, clk_axi minus clk: %+.1f ps" $corner $spread]
    lappend spreads $corner $spread
  }

  set worst 0.0
  foreach {corner spread} $spreads {
    set worst [expr {max($worst, abs($spread))}]
  }
  set summary [join [lmap {corner spread} $spreads {format "%+.1f ps %s" $spread $corner}] ", "]
  if {$worst > 10.0} {
    puts "fail: mean insertion at the port registers, clk_axi minus clk: $summary, more than 10 ps apart ($parasitics)"
    exit 1
  }
  puts "pass: mean insertion at the port registers, clk_axi minus clk: $summary, within 10 ps ($parasitics)"
} message]} {
  puts "fail: could not run: $message"
  exit 1
}
