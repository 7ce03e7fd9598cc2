# Sixteen chains, each a band of the die by height: east along the band's upper half, back west along its lower
# half, so both ends lie near the scan ports on the west edge. The clk_axi flops close the chain of the band that
# holds them, which gives the whole design a single crossing from clk to clk_axi. A lockup latch, open while clk is
# low, sits at that crossing, so the clk_axi flop takes the bit that clk launched one edge earlier whatever the skew
# between the two trees.
set block [ord::get_db_block]
set chains 16

proc flop_x {flop} {
  return [lindex [$flop getLocation] 0]
}

proc flop_y {flop} {
  return [lindex [$flop getLocation] 1]
}

proc compare_x {a b} {
  return [expr {[flop_x $a] - [flop_x $b]}]
}

proc compare_y {a b} {
  return [expr {[flop_y $b] - [flop_y $a]}]
}

set axi_flops {}
foreach cell [all_registers -clock clk_axi -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend axi_flops $inst
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $axi_flops $inst] < 0} {
    lappend core_flops $inst
  }
}
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
set length [expr {($total + $chains - 1) / $chains}]

# the chain whose band holds the median clk_axi flop
set core_flops [lsort -command compare_y $core_flops]
set axi_chain 0
if {[llength $axi_flops] > 0} {
  set axi_y [flop_y [lindex [lsort -command compare_y $axi_flops] [expr {[llength $axi_flops] / 2}]]]
  set above 0
  foreach flop $core_flops {
    if {[flop_y $flop] <= $axi_y} {
      break
    }
    incr above
  }
  set axi_chain [expr {min($chains - 1, $above / $length)}]
}

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set core_clock [[$block findBTerm clk] getNet]
set lockup ""

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$chain == $axi_chain ? $length - [llength $axi_flops] : $length}]
  set band [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -command compare_x [lrange $band 0 [expr {$half - 1}]]] \
    [lreverse [lsort -command compare_x [lrange $band $half end]]]]
  if {$chain == $axi_chain} {
    lappend order {*}[lreverse [lsort -command compare_x $axi_flops]]
  }

  # scan_in to the first flop, each flop's output to the next one's SI, the last one to scan_out
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach flop $order {
    # the lockup latch ahead of the first clk_axi flop
    if {$chain == $axi_chain && $lockup eq "" && $flop in $axi_flops} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      $lockup setLocation {*}[$flop getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $net
      set held [$core_clock isDoNotTouch]
      $core_clock setDoNotTouch 0
      [$lockup findITerm CLK] connect $core_clock
      $core_clock setDoNotTouch $held
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$lockup findITerm Q] connect $net
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  puts "scan chain $chain: [llength $order] flops"
  dict set chain_length $chain [llength $order]
}

# the constants that drove scan_out before stitching
eliminate_dead_logic

# scan enable tree
# repair_design rebuffers a net of 19,000 loads one buffer at a time and walks every pin after each one, which had
# not finished after half an hour, so the tree is built here. The loads are halved by position, alternately in x and
# y, until each group fits one buffer at the group's centre, and the levels repeat until the port drives one group.
proc split_loads {loads limit axis} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit [expr {1 - $axis}]] \
    [split_loads [lrange $sorted $half end] $limit [expr {1 - $axis}]]]
}

set enable [$block findNet scan_en]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set loads {}
foreach iterm [$enable getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $x $y $iterm]
}
set level 0
while {[llength $loads] > 24} {
  set groups [split_loads $loads 24 0]
  set loads {}
  set index 0
  foreach group $groups {
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input connect $enable
    lappend loads [list $x $y $input]
    incr index
  }
  puts "scan enable tree level $level: [llength $groups] buffers"
  incr level
}
