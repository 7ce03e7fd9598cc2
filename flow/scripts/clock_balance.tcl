# The clk_axi tree is small, so it gets delay at its root until its mean insertion is that of clk. The
# specification's window of 0 to 120 ps for clk_axi counts from equal trees.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc mean_insertion {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set axi_root [[[ord::get_db_block] findBTerm clk_axi] getNet]
set buffer_delay 0.0
for {set step 0} {$step < 6} {incr step} {
  set core [mean_insertion clk]
  set axi [mean_insertion clk_axi]
  puts [format "mean insertion at the slow corner: clk %.1f ps, clk_axi %.1f ps" $core $axi]
  if {$axi > $core - 12.0} {
    break
  }
  set count [expr {$buffer_delay > 0.0 ? max(1, int(($core - $axi) / $buffer_delay)) : 1}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -net [$axi_root getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clk_axi_delay \
      -net_name clk_axi_delayed
  }
  estimate_parasitics -placement
  set buffer_delay [expr {([mean_insertion clk_axi] - $axi) / $count}]
}
