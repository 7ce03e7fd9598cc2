# The chains were stitched by place before the tree, so neighbours on a chain often hang on leaves far apart in the
# tree, and each such shift path needs hold buffers: in run r13, 2,037 of the 2,072 scan inputs that carried hold
# buffers were fed by a flop on another leaf. The core flops are taken again in the order of a depth-first walk of
# the clk tree and cut into 16 chains of balanced length. The lockup latch and the clk_axi flops stay at the end of
# their chain, and each cut goes to the chain whose ports lie nearest its flops.
set block [ord::get_db_block]
set chain_count 16

proc chain_output {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return [$pin getNet]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# the next chain element on a net, through buffers, whose path to it is collected for removal
# Repair may split a flop's output net over several buffers, so every branch is searched.
proc next_element {net end} {
  global stale_buffers
  set first $net
  set frontier [list [list $net {}]]
  while {[llength $frontier]} {
    set branches {}
    foreach item $frontier {
      lassign $item net path
      if {$net eq $end} {
        lappend stale_buffers {*}$path
        return end
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
          lappend stale_buffers {*}$path
          return $inst
        }
        if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend branches [list $output [concat $path [list $inst]]]
          }
        }
      }
    }
    set frontier $branches
  }
  error "scan chain breaks at net [$first getName]"
}

# a scan port's own buffer stays in place, and the chain runs between the two port buffers
proc port_buffer {port} {
  foreach iterm [[$port getNet] getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the old chains: their elements, the nets at their ends, and the tail behind a lockup latch
set stale_buffers {}
set old_core {}
set chain_start {}
set chain_tail_pin {}
set chain_tail {}
set chain_port_y {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_buffer [port_buffer $in_port]
  set out_buffer [port_buffer $out_port]
  set start [expr {$in_buffer eq "" ? [$in_port getNet] : [[$in_buffer findITerm Y] getNet]}]
  set end [expr {$out_buffer eq "" ? [$out_port getNet] : [[$out_buffer findITerm A] getNet]}]
  set elements {}
  set net $start
  while {1} {
    set element [next_element $net $end]
    if {$element eq "end"} {
      break
    }
    lappend elements $element
    set net [chain_output $element]
  }
  set latch [lsearch -glob [lmap element $elements {[$element getMaster] getName}] DLL*]
  if {$latch < 0} {
    lappend old_core {*}$elements
    dict set chain_tail $chain {}
  } else {
    lappend old_core {*}[lrange $elements 0 [expr {$latch - 1}]]
    dict set chain_tail $chain [lrange $elements $latch end]
  }
  foreach element $elements {
    if {![is_scan_flop $element] && ![string match DLL* [[$element getMaster] getName]]} {
      error "scan chain $chain holds [$element getName], neither a scan flop nor a lockup latch"
    }
  }

  # The port's old net may carry the port's name once the placement's repair has buffered it, and a netlist would
  # then drive the port from two nets of one name, so that net is renamed.
  if {$out_buffer eq ""} {
    set tail_pin $out_port
    if {[$end getName] eq [$out_port getName]} {
      $end rename "scan_tail_$chain"
    }
  } else {
    set tail_pin [$out_buffer findITerm A]
  }
  dict set chain_start $chain $start
  dict set chain_tail_pin $chain $tail_pin
  set in_y [[[lindex [$in_port getBPins] 0] getBBox] yMin]
  set out_y [[[lindex [$out_port getBPins] 0] getBBox] yMin]
  dict set chain_port_y $chain [expr {($in_y + $out_y) / 2}]
}
foreach flop $old_core {
  if {![is_scan_flop $flop]} {
    error "[$flop getName] stands ahead of a lockup latch but is no scan flop"
  }
  set on_chain([$flop getName]) 1
}

# early clock arrival of each chain flop on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[info exists on_chain([$inst getName])]} {
    set arrival([$inst getName]) [get_property $pin arrival_min_rise]
  }
}

# a tree net's branches: {instance net} of each buffer, inverter or clock gate that it drives
proc branches_of {net} {
  set branches {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![$iterm isOutputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      lappend branches [list $inst [$output getNet]]
    }
  }
  return $branches
}

# sum and count of the early arrivals of the chain flops below a tree net
proc subtree_arrival {net} {
  global arrival subtree_memo
  set name [$net getName]
  if {[info exists subtree_memo($name)]} {
    return $subtree_memo($name)
  }
  set subtree_memo($name) {0.0 0}
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [info exists arrival([$inst getName])]} {
      set sum [expr {$sum + $arrival([$inst getName])}]
      incr count
    }
  }
  foreach branch [branches_of $net] {
    lassign [subtree_arrival [lindex $branch 1]] branch_sum branch_count
    set sum [expr {$sum + $branch_sum}]
    incr count $branch_count
  }
  set subtree_memo($name) [list $sum $count]
  return $subtree_memo($name)
}

# depth-first walk of the clk tree from its port
# A buffer, inverter or clock gate on a tree net is a branch, and scan flops are the leaves' loads. Register files,
# the lockup latch and anything else on a tree net are passed over. A branch's subtrees follow one another from the
# latest mean clock arrival to the earliest, so that where a chain passes from one leaf to the next, the capturing
# flop is clocked no later than the launching one wherever the tree allows, which gives the shift path hold margin
# without a buffer.
proc walk {net} {
  global cursor order walked
  if {[info exists walked([$net getName])]} {
    return
  }
  set walked([$net getName]) 1
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop $inst] && [info exists ::on_chain([$inst getName])]} {
      lappend flops $inst
    }
  }
  # the leaf's flops, each time the nearest to the last one taken
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set d [distance $cursor [centre [lindex $flops $i]]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set cursor [centre $flop]
    set flops [lreplace $flops $best $best]
  }
  # the branches, latest mean arrival first
  set ranked {}
  foreach branch [branches_of $net] {
    lassign [subtree_arrival [lindex $branch 1]] sum count
    if {$count > 0} {
      lappend ranked [list [lindex $branch 1] [expr {$sum / $count}]]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    walk [lindex $entry 0]
  }
}

set clock_net [[$block findBTerm clk] getNet]
set order {}
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set cursor [list [$clock_pin_box xMin] [$clock_pin_box yMin]]
walk $clock_net
if {[llength $order] != [llength $old_core] || [llength [lsort -unique $order]] != [llength $order]} {
  error "the walk of the clk tree reached [llength $order] chain flops of [llength $old_core]"
}

# chain lengths, the lockup latch and clk_axi flops counted in, balanced to one element
set tail_length 0
set tail_chain -1
dict for {chain tail} $chain_tail {
  if {[llength $tail] > 0} {
    if {$tail_chain >= 0} {
      error "more than one chain ends behind a lockup latch"
    }
    set tail_chain $chain
    set tail_length [llength $tail]
  }
}
set total [expr {[llength $order] + $tail_length}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# cuts of equal length first, to rank them by height against the chains' ports
proc cut_centres {order sizes} {
  set centres {}
  set start 0
  foreach size $sizes {
    set sum 0
    foreach flop [lrange $order $start [expr {$start + $size - 1}]] {
      incr sum [lindex [centre $flop] 1]
    }
    lappend centres [expr {$size > 0 ? $sum / $size : 0}]
    incr start $size
  }
  return $centres
}

proc rank {values} {
  set indices {}
  for {set i 0} {$i < [llength $values]} {incr i} {
    lappend indices [list $i [lindex $values $i]]
  }
  return [lmap pair [lsort -integer -index 1 $indices] {lindex $pair 0}]
}

set even {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend even [expr {[llength $order] / $chain_count + ($i < [llength $order] % $chain_count ? 1 : 0)}]
}
set cut_rank [rank [cut_centres $order $even]]
set port_rank [rank [dict values $chain_port_y]]
set chain_ports [dict keys $chain_port_y]
set cut_chain {}
foreach cut $cut_rank port $port_rank {
  dict set cut_chain $cut [lindex $chain_ports $port]
}

# each chain's length, and the cuts of the order to those lengths
set sizes {}
for {set cut 0} {$cut < $chain_count} {incr cut} {
  set chain [dict get $cut_chain $cut]
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  if {$chain == $tail_chain} {
    set length [expr {$length - $tail_length}]
  }
  lappend sizes $length
}

# stitch again
set start 0
set lengths {}
for {set cut 0} {$cut < $chain_count} {incr cut} {
  set chain [dict get $cut_chain $cut]
  set size [lindex $sizes $cut]
  set elements [concat [lrange $order $start [expr {$start + $size - 1}]] [dict get $chain_tail $chain]]
  incr start $size
  set tail_pin [dict get $chain_tail_pin $chain]
  $tail_pin disconnect
  set net [dict get $chain_start $chain]
  set leaves {}
  foreach element $elements {
    set pin [$element findITerm [expr {[string match DLL* [[$element getMaster] getName]] ? "D" : "SI"}]]
    $pin disconnect
    $pin connect $net
    set net [chain_output $element]
    dict set leaves [[$element findITerm CLK] getNet] 1
  }
  $tail_pin connect $net
  dict set lengths $chain [llength $elements]
  puts "scan chain $chain: [llength $elements] elements on [dict size $leaves] leaves"
}
if {$start != [llength $order]} {
  error "the chains took $start of [llength $order] flops"
}

# buffers left driving nothing, last ones of a string first
set removed 0
# by name, since the order of removal decides which ids later nets take, and a handle's text holds an address
set by_name {}
foreach buffer $stale_buffers {
  dict set by_name [$buffer getName] $buffer
}
set stale_buffers [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
while {1} {
  set kept {}
  foreach buffer $stale_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    } else {
      lappend kept $buffer
    }
  }
  if {[llength $kept] == [llength $stale_buffers]} {
    break
  }
  set stale_buffers $kept
}
puts "scan chains restitched: [llength $order] core flops in depth-first order of the clk tree, lengths\
  [lsort -integer -unique [dict values $lengths]], $removed stale buffers removed"
