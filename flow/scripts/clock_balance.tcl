# The clk_axi tree is small, so it gets a chain of buffers at its root until its mean insertion at the port registers
# is that of clk at both corners. The specification's window of 0 to 120 ps for clk_axi counts from equal trees, and
# the port registers (those that capture from an input or launch to an output) are where the top sees the two clocks.
#
# A buffer's delay falls from the slow to the fast corner by a share that depends on its threshold voltage. On the
# tree of run r11, the clk tree reached its port registers 241 ps later than the bare clk_axi tree at the slow corner
# and 146 ps later at the fast one; a buffer added to the chain gave 20.8 ps slow and 13.1 ps fast in SLVT, 28.9 and
# 15.5 in LVT. The ten LVT buffers of r11, balanced on the mean of all registers at the slow corner, left clk_axi
# 14.0 ps late at the slow corner and 2.9 ps early at the fast one at sign-off, where the placement estimate used here
# (M5 for clock wires) read +13.6 and -4.4 ps on that database. So the chain mixes the two flavours in the numbers
# that minimize the larger of the two spreads, as measured on its first buffers, and its last buffer then takes the
# drive strength and flavour that leave the smallest spread. On the r11 tree this chose 1 + 8 SLVT and 2 LVT buffers,
# the last a BUFx2 in SLVT, for -2.5 ps slow and +0.9 ps fast, in 7.5 minutes.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# port registers, outside the register files, by clock, as in the functional mode (the flow's constraints leave
# scan_en free, which would make every scan register a port register)
proc balance_port_registers {} {
  set_case_analysis 0 [get_ports scan_en]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  set ports {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set instance [[get_property $path endpoint] instance]
    if {$instance ne "NULL" && [dict exists $clock_pins $instance]} {
      dict set ports $instance [dict get $clock_pins $instance]
    }
  }
  set outputs [lmap port [all_outputs] {sta::get_port_pin $port}]
  foreach pin [sta::find_fanin_pins $outputs 1 1 0 0 0 0] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [dict exists $clock_pins $instance] && [dict get $clock_pins $instance] eq $pin} {
      dict set ports $instance $pin
    }
  }
  set by_clock {clk {} clk_axi {}}
  foreach clock {clk clk_axi} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set instance [$pin instance]
      if {[dict exists $ports $instance] && [dict get $ports $instance] eq $pin} {
        dict lappend by_clock $clock $pin
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $by_clock
}

# clk_axi minus clk, mean insertion at the port registers, at the slow and the fast corner: the late arrival is the
# slow corner's and the early one the fast corner's, each taken back through its derate
proc balance_spreads {by_clock} {
  set result {}
  foreach {corner property derate} {slow arrival_max_rise 1.05 fast arrival_min_rise 0.95} {
    set means {}
    foreach clock {clk clk_axi} {
      set sum 0.0
      foreach pin [dict get $by_clock $clock] {
        set sum [expr {$sum + [get_property $pin $property]}]
      }
      dict set means $clock [expr {$sum / [llength [dict get $by_clock $clock]] / $derate}]
    }
    lappend result [expr {[dict get $means clk_axi] - [dict get $means clk]}]
  }
  return $result
}

proc balance_cost {spreads} {
  lassign $spreads slow fast
  return [expr {max(abs($slow), abs($fast))}]
}

proc balance_report {label spreads} {
  lassign $spreads slow fast
  puts [format "%s: clk_axi minus clk at the port registers, slow %+.1f ps, fast %+.1f ps" $label $slow $fast]
}

set by_clock [balance_port_registers]
foreach clock {clk clk_axi} {
  if {[llength [dict get $by_clock $clock]] == 0} {
    error "no port register of $clock"
  }
}
puts "port registers: [llength [dict get $by_clock clk]] of clk, [llength [dict get $by_clock clk_axi]] of clk_axi"

set axi_root [[[ord::get_db_block] findBTerm clk_axi] getNet]
set chain {}
proc balance_add {cell} {
  global axi_root chain
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -net [$axi_root getName] -buffer_cell $cell -buffer_name clk_axi_delay -net_name clk_axi_delayed
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  if {[llength $added] != 1} {
    error "expected one buffer inserted on [$axi_root getName], found [llength $added]"
  }
  lappend chain [lindex $added 0]
  estimate_parasitics -placement
}

set spreads [balance_spreads $by_clock]
balance_report "before the chain" $spreads
lassign $spreads slow0 fast0

# The first buffer, SLVT, drives the tree's root buffer; each later one is inserted at the port and drives the one
# before it. The delay of such a later buffer is measured in each flavour of the flow's libraries.
set flavours {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
balance_add [lindex $flavours 0]
lassign [balance_spreads $by_clock] slow1 fast1
balance_report "first buffer" [list $slow1 $fast1]
balance_add [lindex $flavours 0]
set delays {}
foreach cell $flavours {
  replace_cell [lindex $chain end] $cell
  estimate_parasitics -placement
  lassign [balance_spreads $by_clock] slow fast
  dict set delays $cell [list [expr {$slow - $slow1}] [expr {$fast - $fast1}]]
  puts [format "%s in the chain: %.1f ps slow, %.1f ps fast" $cell [expr {$slow - $slow1}] [expr {$fast - $fast1}]]
  if {$slow - $slow1 < 5.0 || $fast - $fast1 < 3.0} {
    error "a chain buffer $cell adds too little delay to plan with"
  }
}

# the mix of flavours after the first buffer, up to 40 in all, with the smallest predicted spread
set best_cost 1e9
for {set n_sl 0} {$n_sl <= 39} {incr n_sl} {
  for {set n_l 0} {$n_sl + $n_l <= 39} {incr n_l} {
    if {$n_sl + $n_l == 0} {
      continue
    }
    set slow $slow1
    set fast $fast1
    foreach cell $flavours count [list $n_sl $n_l] {
      lassign [dict get $delays $cell] d_slow d_fast
      set slow [expr {$slow + $count * $d_slow}]
      set fast [expr {$fast + $count * $d_fast}]
    }
    set cost [balance_cost [list $slow $fast]]
    if {$cost < $best_cost - 1e-9} {
      set best_cost $cost
      set plan [list $n_sl $n_l]
      set predicted [list $slow $fast]
    }
  }
}
balance_report "planned chain of 1 + [join [lmap cell $flavours count $plan {format {%d %s} $count $cell}] {, }]" \
  $predicted
set cells {}
foreach cell $flavours count $plan {
  lappend cells {*}[lrepeat $count $cell]
}
replace_cell [lindex $chain end] [lindex $cells 0]
estimate_parasitics -placement
foreach cell [lrange $cells 1 end] {
  balance_add $cell
}
set spreads [balance_spreads $by_clock]
balance_report "chain of [llength $chain] buffers" $spreads

# the last buffer's drive strength and flavour
set kept [get_property [get_cells [lindex $chain end]] ref_name]
set best_cost [balance_cost $spreads]
set best $kept
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f} {
  foreach flavour {SL L} {
    set cell ${size}_ASAP7_75t_$flavour
    if {$cell eq $kept} {
      continue
    }
    replace_cell [lindex $chain end] $cell
    estimate_parasitics -placement
    set cost [balance_cost [balance_spreads $by_clock]]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $cell
    }
  }
}
replace_cell [lindex $chain end] $best
estimate_parasitics -placement
balance_report "chain of [llength $chain] buffers, the last $best" [balance_spreads $by_clock]
