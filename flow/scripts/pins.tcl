source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/macros.odb
source $::env(FLOW_DIR)/scripts/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Pins go on tracks in order, spread evenly over the free stretches of an edge. Each stretch is {low high} along
# the edge, and the pins fill the stretches in the order given.
proc place_edge {pins edge layer pitch offset stretches} {
  global die_width die_height
  set slots {}
  foreach stretch $stretches {
    lassign $stretch low high
    for {set position [expr {ceil(($low - $offset) / $pitch) * $pitch + $offset}]} {$position <= $high} \
        {set position [expr {$position + $pitch}]} {
      lappend slots $position
    }
  }
  if {[llength $slots] < [llength $pins]} {
    error "$edge edge holds [llength $slots] pins on $layer, [llength $pins] wanted"
  }
  set stride [expr {[llength $pins] > 1 ? ([llength $slots] - 1) / double([llength $pins] - 1) : 0}]
  set index 0
  foreach pin $pins {
    set position [lindex $slots [expr {round($index * $stride)}]]
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      east { set location [list $die_width $position] }
      west { set location [list 0 $position] }
    }
    set size [expr {$edge in {north south} ? {0.024 0.5} : {0.5 0.024}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# tlb request and completion ports on the north edge, slice 0 at the west end
set corner_keepout 4.32
set slice_width [expr {($core_x1 - $core_x0 - 2 * $corner_keepout) / 8.0}]
for {set slice 0} {$slice < 8} {incr slice} {
  set pins [list "tlb_req_valid\[$slice\]"]
  lappend pins {*}[bits tlb_req_data [expr {54 * $slice}] 54]
  lappend pins "tlb_req_credit\[$slice\]"
  lappend pins {*}[bits tlb_req_credit_tag [expr {8 * $slice}] 8]
  lappend pins "tlb_cpl_valid\[$slice\]"
  lappend pins {*}[bits tlb_cpl_data [expr {22 * $slice}] 22]
  set low [expr {$core_x0 + $corner_keepout + $slice * $slice_width}]
  place_edge $pins north M5 0.048 0.012 [list [list [expr {$low + 0.5}] [expr {$low + $slice_width - 0.5}]]]
}

# walker ports on the east edge, in the gap of the east banks, port 0 at the south end
set pins {}
for {set port 0} {$port < 2} {incr port} {
  lappend pins "wlk_req_valid\[$port\]"
  lappend pins {*}[bits wlk_req_data [expr {51 * $port}] 51]
  lappend pins "wlk_req_credit\[$port\]"
  lappend pins "wlk_cpl_valid\[$port\]"
  lappend pins {*}[bits wlk_cpl_data [expr {12 * $port}] 12]
  lappend pins "wlk_cpl_ready\[$port\]"
}
place_edge $pins east M4 0.096 0.012 [list [list $walker_low $walker_high]]

# axi, clocks, resets and scan on the west edge, north to south, between the west banks
set pins {axi_awvalid axi_awready}
lappend pins {*}[bits axi_awaddr 0 12]
lappend pins axi_wvalid axi_wready
lappend pins {*}[bits axi_wdata 0 32]
lappend pins {*}[bits axi_wstrb 0 4]
lappend pins axi_bvalid axi_bready
lappend pins {*}[bits axi_bresp 0 2]
lappend pins axi_arvalid axi_arready
lappend pins {*}[bits axi_araddr 0 12]
lappend pins axi_rvalid axi_rready
lappend pins {*}[bits axi_rdata 0 32]
lappend pins {*}[bits axi_rresp 0 2]
lappend pins axi_rst_n clk_axi clk rst_n scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set stretches {}
set high [expr {$core_y1 - $corner_keepout}]
foreach bank {0 7 6} {
  lassign [dict get $bank_box $bank] x0 y0 x1 y1
  if {$high - ($y1 + $halo) > 1.0} {
    lappend stretches [list [expr {$y1 + $halo}] $high]
  }
  set high [expr {$y0 - $halo}]
}
place_edge [lreverse $pins] west M4 0.096 0.012 [lreverse $stretches]

# every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# pin order for the top
set report [open $::env(REPORTS)/pins.rpt w]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  puts $report [format "%-24s %-3s %9.3f %9.3f" [$bterm getName] $layer $x $y]
}
close $report

write_db $::env(BUILD)/pins.odb
