# The chains were stitched by place before the tree, so neighbours on a chain often hang on leaves far apart in
# the tree, and each such shift path then needs hold buffers (about 11,000 in a trial). Each chain keeps its flops
# but takes them leaf by leaf, in the order in which the old chain first reached each leaf. The lockup latch and
# the clk_axi flops behind it stay at the chain's end. Buffers that the placement's hold repair put on the old shift
# paths are removed.
set block [ord::get_db_block]

proc chain_output {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return [$pin getNet]
}

# the next chain element on a net, through buffers, which are collected for removal
proc next_element {net end} {
  global stale_buffers
  while {1} {
    if {$net eq $end} {
      return end
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set next $inst
      }
    }
    if {$next eq ""} {
      error "scan chain breaks at net [$net getName]"
    }
    lappend stale_buffers $next
    set net [[$next findITerm Y] getNet]
  }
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

set stale_buffers {}
set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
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

  # core flops leaf by leaf, the latch and what follows it unchanged
  set latch [lsearch -glob [lmap element $elements {[$element getMaster] getName}] DLL*]
  set core [expr {$latch < 0 ? $elements : [lrange $elements 0 [expr {$latch - 1}]]}]
  set tail [expr {$latch < 0 ? {} : [lrange $elements $latch end]}]
  set leaves {}
  foreach flop $core {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set order [concat {*}[dict values $leaves] $tail]
  if {[llength $order] != [llength $elements]} {
    error "scan chain $chain lost flops while reordering"
  }

  # stitch again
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
  $tail_pin disconnect
  set net $start
  foreach element $order {
    set pin [$element findITerm [expr {[string match DLL* [[$element getMaster] getName]] ? "D" : "SI"}]]
    $pin disconnect
    $pin connect $net
    set net [chain_output $element]
  }
  $tail_pin connect $net
  incr moved [llength $order]
  puts "scan chain $chain: [llength $order] elements on [dict size $leaves] leaves"
}

# buffers left driving nothing, last ones of a string first
set removed 0
set stale_buffers [lsort -unique $stale_buffers]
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
puts "scan chains restitched: $moved elements, $removed stale buffers removed"
