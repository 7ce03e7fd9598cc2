# One buffer at each signal port, placed on the pin, so that the top sees one known load at every input and one
# known driver at every output. Clock ports are left to the tree. A port that already meets a single buffer of this
# step keeps it, so the step can run again once scan stitching has connected the scan ports, and every buffer is put
# back on its pin after global placement has moved it.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_ports {clk clk_axi}
set added 0

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
    continue
  }
  if {[info exists port_buffer_skip] && [string match $port_buffer_skip [$port getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match port_buffer_* [[[lindex $iterms 0] getInst] getName]]} {
    set buffer [[lindex $iterms 0] getInst]
  } else {
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
    set pin_net [odb::dbNet_create $block port_net_$name]
    $port disconnect
    $port connect $pin_net
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $pin_net
    }
    incr added
  }

  # on the pin, pulled just inside the core
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$port_buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$port_buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "port buffers added: $added"
