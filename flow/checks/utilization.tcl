# utilization at the start, from the synthesized netlist on the floorplan's core, and of the final database
proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no design in $path"
  }
  return [$chip getBlock]
}

proc core_area {block} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$area <= 0} {
    error "no core area in [[$block getChip] getName]"
  }
  return $area
}

proc master_area {master} {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[catch {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {![file readable $::env(START_NETLIST)]} {
    error "cannot read $::env(START_NETLIST)"
  }
  read_verilog $::env(START_NETLIST)
  link_design pws
  set db [ord::get_db]

  # The floorplan replaces every flop with the scan flop of the same drive and threshold before it sizes the core,
  # so the start is measured with those scan flops. The netlist as synthesized is given beside it.
  set synthesized 0.0
  set start 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    set synthesized [expr {$synthesized + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$scan eq "NULL"} {
        error "no scan flop for [$master getName]"
      }
      set area [master_area $scan]
    }
    set start [expr {$start + $area}]
    incr cells
  }
  if {$cells == 0} {
    error "no cells in $::env(START_NETLIST)"
  }
  set core [core_area [open_block $::env(FLOORPLAN_DB)]]
  set start_share [expr {100.0 * $start / $core}]
  puts [format "start: %d cells and macros, %.1f um2 with scan flops (%.1f um2 as synthesized), core %.1f um2" \
    $cells $start $synthesized $core]
  puts [format "start utilization %.2f%% with scan flops, %.2f%% as synthesized" $start_share \
    [expr {100.0 * $synthesized / $core}]]

  # final: cells, taps and macros, fill and decap left out
  set block [open_block $::env(FINAL_DB)]
  set final 0.0
  set fill 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      set fill [expr {$fill + [master_area $master]}]
    } else {
      set final [expr {$final + [master_area $master]}]
    }
  }
  set core [core_area $block]
  set final_share [expr {100.0 * $final / $core}]
  puts [format "final: %.1f um2 of cells, taps and macros (%.1f um2 of fill and decap left out), core %.1f um2" \
    $final $fill $core]
  puts [format "final utilization %.2f%%, reported only" $final_share]

  if {abs($start_share - 48.0) > 1.0} {
    puts [format "fail: start utilization %.2f%%, outside 48%% +- 1; final %.2f%%" $start_share $final_share]
    exit 1
  }
  puts [format "pass: start utilization %.2f%%, within 48%% +- 1; final %.2f%%, reported only" $start_share $final_share]
} message]} {
  puts "fail: could not run: $message"
  exit 1
}
