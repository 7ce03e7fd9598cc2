set start_time [clock seconds]
set build $::env(BUILD)
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build/detail_route.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build/eco.odb"}]
set reports $::env(REPORTS)
if {![file readable $in_db]} {
  error "cannot read $in_db"
}
file mkdir $reports

suppress_message STA 1212
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $in_db
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# parasitics
# The wires do not move, so they are annotated once from a SPEF for the whole run. Cell swaps keep a SPEF's
# annotation, whereas they drop the placement estimate of the nets they touch.
set spef_base [file rootname $out_db]
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_base.spef
  set spef_files [list $spef_base.spef $spef_base.spef]
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef_base.spef
  set spef_files [list ${spef_base}_slow.spef ${spef_base}_fast.spef]
  set parasitics "placement estimate"
  puts "note: $in_db is not routed, so parasitics are estimated from placement and every figure is an estimate"
}
foreach corner {slow fast} file $spef_files {
  read_spef -corner $corner $file
}
puts "parasitics: $parasitics, [lsort -unique [lmap file $spef_files {file tail $file}]]"

# SLVT cells over standard cells, with taps, fill and macros left out by their LEF class
proc slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc figures {} {
  lassign [slvt_count] slvt cells
  set failing 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  return [dict create \
    setup_wns [sta::worst_slack -corner slow -max] \
    setup_tns [sta::total_negative_slack -corner slow -max] \
    setup_failing $failing \
    hold_slow [sta::worst_slack -corner slow -min] \
    hold_fast [sta::worst_slack -corner fast -min] \
    slvt $slvt \
    share [expr {100.0 * $slvt / $cells}]]
}

# {endpoint path} of every endpoint under the given slack, one path each, sorted by endpoint
proc failing_paths {type corner limit} {
  set found {}
  foreach path [find_timing_paths -path_delay $type -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    if {[get_property $path slack] < $limit} {
      lappend found [list [get_full_name [get_property $path endpoint]] $path]
    }
  }
  return [lsort -index 0 $found]
}

# {name instance stage_delay} of each cell on the path, the startpoint's own cell left out
proc path_cells {path} {
  set cells {}
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
    if {$inst ne "" && $inst eq $last_inst && [$pin is_driver]} {
      lappend cells [list [get_full_name $inst] $inst [expr {$arrival - $last_arrival}]]
    }
    set last_inst $inst
    set last_arrival $arrival
  }
  return $cells
}

# names of the cells on the nets of the path, whose input load sets its delays too
proc path_neighbours {path} {
  set names {}
  foreach point [get_property $path points] {
    set net [[get_property $point pin] net]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $net] {
      if {![$pin is_top_level_port]} {
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  return [dict keys $names]
}

# {endpoint slack path} of each hold miss that is new or deeper by more than 0.1 ps
proc hold_misses {corner} {
  set misses {}
  foreach entry [failing_paths min $corner 0.0] {
    lassign $entry endpoint path
    set slack [get_property $path slack]
    if {![dict exists $::hold_before $corner $endpoint] || $slack < [dict get $::hold_before $corner $endpoint] - 0.1} {
      lappend misses [list $endpoint $slack $path]
    }
  }
  return $misses
}

# A cell qualifies when its SLVT twin has the same outline and pins and none of its pins is on a clock network.
# Flops and latches fall out on their clock pins. Their clock-to-output is 10 ps faster in SLVT, but the tree is
# balanced on their present pins and the same speed-up reaches the scan shift paths, which are hold critical.
proc twin {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  if {[lsort [lmap term [$master getMTerms] {$term getName}]] ne [lsort [lmap term [$other getMTerms] {$term getName}]]} {
    return ""
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      return ""
    }
  }
  return [$other getName]
}

set before [figures]
puts [format "before: setup WNS %.1f ps TNS %.1f ps, %d failing; hold WNS slow %.1f fast %.1f ps; SLVT %.2f%%" \
  [dict get $before setup_wns] [dict get $before setup_tns] [dict get $before setup_failing] \
  [dict get $before hold_slow] [dict get $before hold_fast] [dict get $before share]]

# hold misses already present are kept with their slack, so only misses that the swaps cause or deepen are undone
set hold_before {}
foreach corner {slow fast} {
  foreach entry [failing_paths min $corner 0.0] {
    lassign $entry endpoint path
    dict set hold_before $corner $endpoint [get_property $path slack]
  }
}

# swap rounds
# SLVT takes 12 to 19% off an LVT cell's delay in the slow library, so each failing path gets its slowest LVT stages
# until 15% of their delay covers its shortfall. A cell shared with an earlier path counts for this one too. An
# endpoint that still fails often has a second path of nearly the same slack, so its shortfall is multiplied by the
# number of rounds in which it has failed.
set gain 0.15
set setup_target [expr {[info exists ::env(SETUP_TARGET)] ? $::env(SETUP_TARGET) : 0.0}]
set max_rounds 30
set slvt_limit 35.0
set swapped {}
set instances {}
set frozen {}
set attempts {}
set rounds 0
set reverted 0
while {$rounds < $max_rounds} {
  set failing [failing_paths max slow $setup_target]
  if {[llength $failing] == 0} {
    break
  }

  set picked {}
  foreach entry $failing {
    lassign $entry endpoint path
    dict incr attempts $endpoint
    set shortfall [expr {($setup_target - [get_property $path slack]) * [dict get $attempts $endpoint]}]
    set stages {}
    foreach stage [path_cells $path] {
      lassign $stage name inst delay
      if {[dict exists $picked $name]} {
        set shortfall [expr {$shortfall - $gain * $delay}]
      } elseif {![dict exists $frozen $name]} {
        lappend stages $stage
      }
    }
    foreach stage [lsort -real -decreasing -index 2 [lsort -index 0 $stages]] {
      if {$shortfall <= 0} {
        break
      }
      lassign $stage name inst delay
      set master [twin $inst]
      if {$master eq ""} {
        dict set frozen $name 1
        continue
      }
      dict set picked $name $master
      dict set instances $name $inst
      set shortfall [expr {$shortfall - $gain * $delay}]
    }
  }
  if {[dict size $picked] == 0} {
    puts "round [expr {$rounds + 1}]: no LVT cell left on the [llength $failing] failing paths"
    break
  }
  incr rounds

  lassign [slvt_count] slvt cells
  set share [expr {100.0 * ($slvt + [dict size $picked]) / $cells}]
  if {$share > $slvt_limit} {
    puts [format "round %d would take the SLVT share to %.2f%% of %d cells, above %.0f%%, so the swaps stop here" \
      $rounds $share $cells $slvt_limit]
    incr rounds -1
    break
  }
  foreach name [lsort [dict keys $picked]] {
    set inst [dict get $instances $name]
    dict set swapped $name [get_property $inst ref_name]
    replace_cell $inst [dict get $picked $name]
  }

  # undo the swaps on and beside any path whose hold slack they took below zero, and keep those cells in LVT
  set undone 0
  while 1 {
    set undo {}
    foreach corner {slow fast} {
      foreach miss [hold_misses $corner] {
        foreach name [path_neighbours [lindex $miss 2]] {
          if {[dict exists $swapped $name]} {
            dict set undo $name 1
          }
        }
      }
    }
    if {[dict size $undo] == 0} {
      break
    }
    foreach name [lsort [dict keys $undo]] {
      replace_cell [dict get $instances $name] [dict get $swapped $name]
      dict unset swapped $name
      dict set frozen $name 1
      incr undone
    }
  }
  incr reverted $undone
  puts [format "round %d: %d failing endpoints, %d swaps, %d undone for hold, setup WNS %.1f ps TNS %.1f ps, %d s" \
    $rounds [llength $failing] [dict size $picked] $undone [sta::worst_slack -corner slow -max] \
    [sta::total_negative_slack -corner slow -max] [expr {[clock seconds] - $start_time}]]
}

# slew
# A pin over its Liberty slew limit after routing gets its driver's SLVT twin, whose stronger drive moves no wire. In
# run r16 an INVx1 with eight loads left ten pins at 0.329 ns against the limit of 0.32 ns at the slow corner.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "read [llength $pins] pins over the slew limit from the report, and the count is [sta::max_slew_violation_count]"
  }
  return $pins
}

set slew_before [sta::max_slew_violation_count]
set slew_swaps 0
for {set pass 1} {$pass <= 3 && [sta::max_slew_violation_count] > 0} {incr pass} {
  set picked {}
  foreach name [slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name"
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      set master [twin $inst]
      if {$master ne "" && ![dict exists $swapped $inst_name]} {
        dict set picked $inst_name [list $inst $master]
      }
    }
  }
  if {[dict size $picked] == 0} {
    break
  }
  foreach inst_name [lsort [dict keys $picked]] {
    lassign [dict get $picked $inst_name] inst master
    dict set instances $inst_name $inst
    dict set swapped $inst_name [get_property $inst ref_name]
    replace_cell $inst $master
    incr slew_swaps
  }
}
set slew_after [sta::max_slew_violation_count]
puts "slew: $slew_before pins over the limit, $slew_swaps drivers swapped, $slew_after left"

# The SPEF is written again, so that it names the new cells, and read back. Its timing must match the swap rounds'
# own, which shows that no swap lost its nets' parasitics.
set loop_wns [sta::worst_slack -corner slow -max]
if {$parasitics eq "extracted"} {
  write_spef $spef_base.spef
} else {
  estimate_parasitics -placement -spef_file $spef_base.spef
}
foreach corner {slow fast} file $spef_files {
  read_spef -corner $corner $file
}
set after [figures]
if {abs([dict get $after setup_wns] - $loop_wns) > 0.1} {
  error [format "setup WNS is %.2f ps on the SPEF read again and %.2f ps in the swap rounds" \
    [dict get $after setup_wns] $loop_wns]
}

# hold misses that remain and were not there before
set hold_new {}
foreach corner {slow fast} {
  foreach miss [hold_misses $corner] {
    lassign $miss endpoint slack
    lappend hold_new [format "%s %s %.1f ps" $corner $endpoint $slack]
  }
}

# reports
set report [open $reports/eco.rpt w]
puts $report "threshold-voltage swap on [file tail $in_db], parasitics: $parasitics"
puts $report [format "%-32s %10s %10s" "" before after]
foreach {key label unit} {
  setup_wns "setup WNS, slow" ps
  setup_tns "setup TNS, slow" ps
  hold_slow "hold WNS, slow" ps
  hold_fast "hold WNS, fast" ps
} {
  puts $report [format "%-32s %10.1f %10.1f" "$label ($unit)" [dict get $before $key] [dict get $after $key]]
}
puts $report [format "%-32s %10d %10d" "failing setup endpoints" [dict get $before setup_failing] \
  [dict get $after setup_failing]]
puts $report [format "%-32s %10d %10d" "SLVT cells" [dict get $before slvt] [dict get $after slvt]]
puts $report [format "%-32s %10.2f %10.2f" "SLVT share (%)" [dict get $before share] [dict get $after share]]
puts $report [format "pins over the slew limit %15d %10d" $slew_before $slew_after]
puts $report [format "rounds %d, swaps kept %d (%d for slew), undone for hold %d, setup target %.1f ps, run time %d s" \
  $rounds [dict size $swapped] $slew_swaps $reverted $setup_target [expr {[clock seconds] - $start_time}]]
foreach line $hold_new {
  puts $report "new hold miss: $line"
}
close $report

set listing [open $reports/eco_swaps.rpt w]
foreach name [lsort [dict keys $swapped]] {
  set inst [dict get $instances $name]
  puts $listing [list $name [[sta::sta_to_db_inst $inst] getName] [dict get $swapped $name] [get_property $inst ref_name]]
}
close $listing

puts [exec cat $reports/eco.rpt]
if {[llength $hold_new] > 0} {
  puts "note: [llength $hold_new] hold misses were not there before the swaps"
}
# a residual setup miss is left to sign-off, which reports it, so that the routed block still reaches the GDS
if {[dict get $after setup_wns] < $setup_target} {
  puts [format "note: setup WNS %.1f ps is still under the target of %.1f ps" [dict get $after setup_wns] $setup_target]
}

# Extraction drops the router's patches from the database in memory, so the swaps are applied to a fresh copy of
# the input database by eco_apply.tcl in a session of its own.
