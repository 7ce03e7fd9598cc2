source $::env(FLOW_DIR)/scripts/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
link_design pws
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instance_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

set synthesized_area [instance_area $block]

# scan flops
# SDFH has the pins of DFFHQN plus SE and SI, so the flop is replaced rather than swapped. SI takes the flop's own
# output until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr scan_flops
}

set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}

# outline
# The outline was fixed at RTL freeze from the frozen RTL's first synthesis: 1.2 times as wide as tall, with the
# core, inset by the margin on every side, holding the cells and macros after the scan swap at 48% utilization,
# rounded to whole rows and sites. The same solution for the netlist at hand is reported beside it.
set margin 2.16
set core_width 237.546
set core_height 197.370
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set cell_area [instance_area $block]
set utilization 0.48
set aspect 1.2
set core_target [expr {$cell_area / $utilization}]
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set solved_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set solved_core_height [expr {round(($solved_height - 2.0 * $margin) / 0.27) * 0.27}]
set solved_core_width [expr {round(($aspect * $solved_height - 2.0 * $margin) / 0.054) * 0.054}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks
# Every third M7 track, counted from the first at 0.016 um, belongs to the fabric above the block. The M7 grid keeps
# only the two tracks between reserved ones, and a routing obstruction covers each reserved track. The obstruction is
# 2 nm narrower than a wire, because pdngen drops a strap that sits at exactly the minimum spacing from one.
source $platform/openRoad/make_tracks.tcl

set m7 [[$db getTech] findLayer M7]
set m7_origin [expr {round(0.016 * $dbu)}]
set m7_pitch [expr {round(0.064 * $dbu)}]
set m7_width [$m7 getWidth]
set die [$block getDieArea]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set grid [odb::dbTrackGrid_create $block $m7]
set step [expr {3 * $m7_pitch}]
foreach start [list [expr {$m7_origin + $m7_pitch}] [expr {$m7_origin + 2 * $m7_pitch}]] {
  $grid addGridPatternX $start [expr {([$die xMax] - $start) / $step + 1}] $step
}
$grid addGridPatternY $m7_origin [expr {([$die yMax] - $m7_origin) / $m7_pitch + 1}] $m7_pitch

set reserved 0
for {set x $m7_origin} {$x <= [$die xMax]} {incr x $step} {
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_width / 2 + 1}] [$die yMin] [expr {$x + $m7_width / 2 - 1}] [$die yMax]
  incr reserved
}

# record
set core_area [expr {$core_width * $core_height}]
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "synthesized area      %10.1f um2" $synthesized_area]
puts $report [format "area with scan flops  %10.1f um2" $cell_area]
puts $report [format "scan flops            %10d" $scan_flops]
puts $report [format "flops left without scan %8d" $plain_flops]
puts $report [format "die                   %10.3f x %.3f um, %.1f um2, aspect %.4f" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $report [format "core                  %10.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts $report [format "core for 48%% of this netlist %.3f x %.3f um" $solved_core_width $solved_core_height]
puts $report [format "utilization           %10.2f %%" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "reserved M7 tracks    %10d" $reserved]
close $report
puts [exec cat $::env(REPORTS)/floorplan.rpt]

write_db $::env(BUILD)/floorplan.odb
