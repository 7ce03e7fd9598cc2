source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/placed.odb
source $platform/setRC.tcl
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

# Before the tree, the window of clk_axi also lands on paths inside clk_axi, which the tree's reconvergence credit
# removes, so hold is given again in a second session with the flow's model of the window.
if {[file tail $::env(REPORT_SDC)] eq "flow.sdc"} {
  set report [open $::env(REPORTS)/place.rpt a]
  puts $report "hold, the flow's constraints"
  puts $report [format "  hold fast   WNS %8.1f ps  TNS %10.1f ps" \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
  puts $report [format "  hold slow   WNS %8.1f ps  TNS %10.1f ps" \
    [sta::worst_slack -corner slow -min] [sta::total_negative_slack -corner slow -min]]
  puts $report [format "  setup slow  WNS %8.1f ps  TNS %10.1f ps" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
  close $report
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS)/place.rpt w]

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^([^/]+)/} $name -> unit]} {
    return top
  }
  regexp {^(\w+\[\d+\])\.\w+$} $unit -> unit
  return $unit
}

# cells
set counts {all 0 physical 0 macros 0 flops 0 clock_gates 0 buffers 0 lvt 0 slvt 0}
set area {cells 0.0 macros 0.0 physical 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts physical
    dict set area physical [expr {[dict get $area physical] + $size}]
    continue
  }
  dict set area cells [expr {[dict get $area cells] + $size}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  } else {
    dict incr counts lvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic [expr {[dict get $counts all] - [dict get $counts physical] - [dict get $counts macros]}]
puts $report "cells"
puts $report [format "  all instances              %8d" [dict get $counts all]]
puts $report [format "  without taps and fill      %8d" [expr {[dict get $counts all] - [dict get $counts physical]}]]
puts $report [format "  standard cells, logic      %8d" $logic]
puts $report [format "  taps and end caps          %8d" [dict get $counts physical]]
puts $report [format "  macros                     %8d" [dict get $counts macros]]
puts $report [format "  scan flops                 %8d" [dict get $counts flops]]
puts $report [format "  clock gates                %8d" [dict get $counts clock_gates]]
puts $report [format "  buffers                    %8d" [dict get $counts buffers]]
puts $report [format "  slvt share of logic        %8.1f %%" [expr {100.0 * [dict get $counts slvt] / $logic}]]
puts $report "area"
puts $report [format "  standard cells             %8.1f um2" [dict get $area cells]]
puts $report [format "  macros                     %8.1f um2" [dict get $area macros]]
puts $report [format "  taps and end caps          %8.1f um2" [dict get $area physical]]
puts $report [format "  core                       %8.1f um2" $core_area]
puts $report [format "  utilization                %8.1f %%" \
  [expr {100.0 * ([dict get $area cells] + [dict get $area macros] + [dict get $area physical]) / $core_area}]]

# slack in the functional mode, placement parasitics, ideal clocks
puts $report "timing, func mode, ideal clocks, placement parasitics"
puts $report [format "  setup slow  WNS %8.1f ps  TNS %10.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts $report [format "  hold fast   WNS %8.1f ps  TNS %10.1f ps" \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts $report [format "  hold slow   WNS %8.1f ps  TNS %10.1f ps" \
  [sta::worst_slack -corner slow -min] [sta::total_negative_slack -corner slow -min]]

# worst endpoint of each unit, and where its path starts
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set unit [unit_of $end]
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $start $end]
  }
}
puts $report "worst setup path of each unit, slow corner (endpoints under 100 ps of slack)"
foreach unit [lsort -real -index 1 [lmap {key value} $worst {list $key [lindex $value 0]}]] {
  lassign [dict get $worst [lindex $unit 0]] slack start end
  set count [expr {[dict exists $failing [lindex $unit 0]] ? [dict get $failing [lindex $unit 0]] : 0}]
  puts $report [format "  %-14s %8.1f ps %5d failing  from %s  to %s" [lindex $unit 0] $slack $count $start $end]
}
close $report

# unit placement
set report [open $::env(REPORTS)/units.rpt w]
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  lassign [$inst getLocation] x y
  dict lappend xs $unit $x
  dict lappend ys $unit $y
}
foreach unit [lsort -dictionary [dict keys $xs]] {
  set x [lsort -integer [dict get $xs $unit]]
  set y [lsort -integer [dict get $ys $unit]]
  set last [expr {[llength $x] - 1}]
  puts $report [format "%-28s %6d cells  x %6.1f to %6.1f  y %6.1f to %6.1f um (10th to 90th percentile)" $unit [llength $x] \
    [expr {[lindex $x [expr {$last / 10}]] / double($dbu)}] [expr {[lindex $x [expr {$last * 9 / 10}]] / double($dbu)}] \
    [expr {[lindex $y [expr {$last / 10}]] / double($dbu)}] [expr {[lindex $y [expr {$last * 9 / 10}]] / double($dbu)}]]
}
close $report

# the worst paths in full
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS)/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORTS)/hold_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -format end > $::env(REPORTS)/setup_endpoints.rpt


