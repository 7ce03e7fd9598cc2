set start_time [clock seconds]
set build $::env(BUILD)
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build/6_final.odb"}]
set out_dir [expr {[info exists ::env(LEAKAGE)] ? $::env(LEAKAGE) : "$build/leakage"}]
set reports $::env(REPORTS)
if {![file readable $in_db]} {
  error "cannot read $in_db"
}
file mkdir $out_dir $reports

# targets, with a margin over the release's own (setup +10 ps, hold +5 ps)
set setup_target [expr {[info exists ::env(SETUP_TARGET)] ? $::env(SETUP_TARGET) : 12.0}]
set hold_target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 6.5}]
set slvt_limit 35.0
set include_registers [expr {[info exists ::env(SWAP_REGISTERS)] ? $::env(SWAP_REGISTERS) : 1}]

# libraries: the sign-off's three corners, every flavour
suppress_message STA 1212
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners process {SS TT FF} {
  foreach vt {LVT SLVT RVT} {
    foreach {family issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$issue
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
read_db $in_db
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
# cells read before their LEF are marked dont-use
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# parasitics
# The wires do not move, so the routed block is extracted once. A swap keeps its nets' annotation.
set spef $out_dir/swap.spef
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
  puts "note: $in_db is not routed, so parasitics are estimated from placement and every figure is an estimate"
}
proc annotate {} {
  if {$::parasitics eq "extracted"} {
    foreach corner $::corners {
      read_spef -corner $corner $::spef
    }
  } else {
    estimate_parasitics -placement
  }
}
annotate

# A swap keeps a SPEF's annotation of its nets but drops their placement estimate, which is made again.
proc refresh {} {
  if {$::parasitics ne "extracted"} {
    estimate_parasitics -placement
  }
}

# flavours, fastest first
set speeds {SL L R}
proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# the footprint-equal master of another flavour, or "" where there is none
set twins {}
proc twin {master_name vt} {
  if {[dict exists $::twins $master_name $vt]} {
    return [dict get $::twins $master_name $vt]
  }
  set result ""
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base]} {
    set master [[ord::get_db] findMaster $master_name]
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
        && [lsort [lmap term [$master getMTerms] {$term getName}]] eq [lsort [lmap term [$other getMTerms] {$term getName}]]
        && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]] == [llength $::corners]} {
      set result ${base}_ASAP7_75t_$vt
    }
  }
  dict set ::twins $master_name $vt $result
  return $result
}

proc slower {vt} {
  set index [lsearch $::speeds $vt]
  return [lindex $::speeds [expr {$index + 1}]]
}
proc faster {vt} {
  set index [lsearch $::speeds $vt]
  return [expr {$index > 0 ? [lindex $::speeds [expr {$index - 1}]] : ""}]
}

# candidates
# The clock trees keep every cell, since the balance of clk against clk_axi at the port registers rests on their
# flavours. A cell with an output on a clock network stays, and so does every latch and clock gate. Registers
# qualify, because their clock pins load the tree by the same capacitance within 3% in every flavour.
set candidates {}
set registers 0
foreach inst [get_cells -hierarchical *] {
  set master_name [get_property $inst ref_name]
  set vt [flavour $master_name]
  if {$vt eq "" || [[[sta::sta_to_db_inst $inst] getMaster] getType] ne "CORE"} {
    continue
  }
  set keep 0
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      if {[get_property $pin direction] ne "input"} {
        set keep 1
      }
      set clocked 1
    }
  }
  if {$clocked && !$keep} {
    if {!$include_registers || ![string match DFF* $master_name] && ![string match SDF* $master_name]} {
      set keep 1
    }
  }
  if {$keep} {
    continue
  }
  if {$clocked} {
    incr registers
  }
  dict set candidates [get_full_name $inst] $inst
}
puts "candidates: [dict size $candidates] cells, $registers of them registers"

# figures
proc share {} {
  set counts {SL 0 L 0 R 0 other 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set vt [flavour [$master getName]]
    dict incr counts [expr {$vt eq "" ? "other" : $vt}]
  }
  return [dict set counts cells $cells]
}

# leakage of the standard cells in mW at the slow corner, as the timer states it for the first instance of each
# master with the default activity
set master_leakage {}
proc leakage {} {
  set total 0.0
  foreach inst [get_cells -hierarchical *] {
    set master_name [get_property $inst ref_name]
    if {[flavour $master_name] eq ""} {
      continue
    }
    if {![dict exists $::master_leakage $master_name]} {
      dict set ::master_leakage $master_name [lindex [sta::instance_power $inst [sta::find_scene slow]] 2]
    }
    set total [expr {$total + [dict get $::master_leakage $master_name]}]
  }
  return [expr {$total * 1e3}]
}

# port budgets as the sign-off states them
# The SDC counts each port budget from the clock arrival at one register, the one whose arrival is nearest the mean
# (at_mean_arrival in the sign-off's SDC helper, which the SDC sources). The sign-off reads the SDC with one corner per
# session, so each corner has its own register; this session reads it once for three corners and so has one register
# for all of them, picked before the parasitics are read. A path from an input port takes the reference register's
# late arrival for setup and its early arrival for hold, and two registers of equal mean arrival differ in these by
# several ps: on the release 1.1 database of run r14 the path from tlb_req_data[293] had 13.2 ps of setup slack at
# the slow corner in a session like this one and 7.6 ps at the sign-off, 5.5 ps apart, which is the difference of
# the two registers' late arrivals. port_offsets holds, for each corner and clock, the sign-off register's arrival less this session's
# register's, as the helper measures them on the present cells; port_correction applies it to a path from an input
# port or to an output port where it lowers the slack, and never where it would raise it. An output port's budget
# takes the reference register's arrival as its capture edge: the early arrival for setup and the late one for hold,
# the reverse of an input port.
set port_offsets {}
proc update_port_offsets {label} {
  set started [clock seconds]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set offsets {}
  set lines {}
  set names [lsort [array names ::clock_arrival::chosen]]
  if {[llength $names] == 0} {
    error "the SDC named no reference register for the port budgets"
  }
  foreach key $names {
    if {![regexp {^([^,]+),(.+)$} $key -> clock reference] || ![dict exists $all $clock]} {
      error "no register latencies of the clock of the reference register $key"
    }
    set own [lindex [[sta::find_pin $reference] vertices] 0]
    set pins [dict get $all $clock]
    set means {}
    foreach corner $::corners {
      set values [lmap {pin times} $pins {dict get $times $corner}]
      dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    # the helper's ranking, one corner at a time: the rising arrival nearest the mean, ties to the first name
    set rising {}
    dict for {pin times} $pins {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrivals $clock]} {
        dict set rising $pin [dict get $arrivals $clock]
      }
    }
    foreach corner $::corners {
      set ranked [lmap {pin times} $rising {
        list [expr {abs([dict get $times $corner] - [dict get $means $corner])}] [sta::get_full_name $pin] $pin
      }]
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pick_name pick
      set pick [lindex [$pick vertices] 0]
      foreach side {max min} {
        set key [list $clock $corner rise]
        set theirs [::clock_arrival::edges $pick rise $side]
        set ours [::clock_arrival::edges $own rise $side]
        if {![dict exists $theirs $key] || ![dict exists $ours $key]} {
          error "no $side arrival of $clock at the $corner corner at $pick_name or $reference"
        }
        dict set offsets $corner $clock $side [sta::time_sta_ui [expr {[dict get $theirs $key] - [dict get $ours $key]}]]
      }
      lappend lines [format "  %s %s: sign-off register %s, this session's %s, late %+.2f ps, early %+.2f ps" $clock $corner \
        $pick_name $reference [dict get $offsets $corner $clock max] [dict get $offsets $corner $clock min]]
    }
  }
  set ::port_offsets $offsets
  puts "port budgets, $label ([expr {[clock seconds] - $started}] s):\n[join $lines \n]"
  set ::port_lines $lines
}

# the change to a path's slack where it starts at an input port or ends at an output port, zero or less
# An input port launches at the reference's late arrival for setup and its early one for hold; an output port
# captures at the early arrival for setup and the late one for hold. A path between two ports takes both.
proc port_correction {path type corner} {
  set other [expr {$type eq "max" ? "min" : "max"}]
  set correction 0.0
  if {[[get_property $path startpoint] is_top_level_port]} {
    set clock [get_property $path startpoint_clock]
    if {$clock ni {NULL {}} && [dict exists $::port_offsets $corner [sta::get_name $clock] $type]} {
      set offset [dict get $::port_offsets $corner [sta::get_name $clock] $type]
      set correction [expr {$correction + ($type eq "max" ? -$offset : $offset)}]
    }
  }
  if {[[get_property $path endpoint] is_top_level_port]} {
    set clock [get_property $path endpoint_clock]
    if {$clock ni {NULL {}} && [dict exists $::port_offsets $corner [sta::get_name $clock] $other]} {
      set offset [dict get $::port_offsets $corner [sta::get_name $clock] $other]
      set correction [expr {$correction + ($type eq "max" ? $offset : -$offset)}]
    }
  }
  return [expr {min(0.0, $correction)}]
}

# the largest lowering of a port path's slack at the corner
proc port_margin {type corner} {
  set other [expr {$type eq "max" ? "min" : "max"}]
  set input 0.0
  set output 0.0
  dict for {clock sides} [dict get $::port_offsets $corner] {
    set input [expr {max($input, $type eq "max" ? [dict get $sides $type] : -[dict get $sides $type])}]
    set output [expr {max($output, $type eq "max" ? -[dict get $sides $other] : [dict get $sides $other])}]
  }
  return [expr {$input + $output}]
}

# worst slack of the path search, one path for each group
# After a few hold swaps, sta::worst_slack gave -1505.5 ps (run r15) and -1574.6 ps (run r16) at the slow corner,
# where the path search of every group found no path under +13.2 ps, and a later reading agreed again. The figures
# here come from the path search that the repairs use. The cause (run record r17): a path search from the input
# ports followed by a pin slack query leaves required times of 0 on the data pins fed from inputs, and the tracked
# worst slack then reads 0 minus their arrival; sta::find_requireds before the reading puts it right (log_figures).
proc searched_worst_slack {type corner} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $type -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == 1e30} {
    error "no timed path at the $corner corner"
  }
  return $worst
}

# worst slack at the corner, the port paths as the sign-off states them
proc stated_worst_slack {type corner} {
  set worst [searched_worst_slack $type $corner]
  set slack_max [expr {$worst + [port_margin $type $corner]}]
  foreach search [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    foreach path [find_timing_paths -path_delay $type -corner $corner {*}$search -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $slack_max] {
      set worst [expr {min($worst, [get_property $path slack] + [port_correction $path $type $corner])}]
    }
  }
  return $worst
}

# worst slack at the corner of the paths from the input ports (side input) or into the output ports (side output),
# as the sign-off states them, with port_correction
proc port_worst_slack {type corner side} {
  set search [expr {$side eq "input" ? [list -from [all_inputs -no_clocks]] : [list -to [all_outputs]]}]
  set worst 1e30
  foreach path [find_timing_paths -path_delay $type -corner $corner {*}$search -group_path_count 1 \
                  -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == 1e30} {
    error "no timed path at the $corner corner from or to the $side ports"
  }
  set slack_max [expr {$worst + [port_margin $type $corner]}]
  foreach path [find_timing_paths -path_delay $type -corner $corner {*}$search -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $slack_max] {
    set worst [expr {min($worst, [get_property $path slack] + [port_correction $path $type $corner])}]
  }
  return $worst
}

# the port figures of the report, read before and after the swaps only
proc port_figures {} {
  set result {}
  foreach corner $::corners {
    foreach side {input output} {
      dict set result setup_${side}_$corner [port_worst_slack max $corner $side]
      dict set result hold_${side}_$corner [port_worst_slack min $corner $side]
    }
  }
  return $result
}

proc figures {} {
  set result [share]
  foreach corner $::corners {
    dict set result setup_$corner [stated_worst_slack max $corner]
    dict set result hold_$corner [stated_worst_slack min $corner]
  }
  dict set result leakage [leakage]
  return $result
}

# {endpoint slack cells} of every endpoint under the given slack, sorted by endpoint: its worst path, with the slack
# of a path from an input port or to an output port corrected by port_correction, and the candidate cells on that
# path (path_cells). The worst path from an input port to each endpoint, and into each output port, is searched too,
# since the correction may make it the worst. Each path is read out before the next search, which may free it.
proc failing_paths {type corner limit} {
  set found {}
  set port_limit [expr {$limit + [port_margin $type $corner]}]
  foreach search [list {} [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] \
          slack_max [list $limit $port_limit $port_limit] {
    foreach path [find_timing_paths -path_delay $type -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $slack_max {*}$search] {
      set slack [expr {[get_property $path slack] + [port_correction $path $type $corner]}]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$slack < $limit && (![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0])} {
        dict set found $endpoint [list $slack [path_cells $path]]
      }
    }
  }
  return [lsort -index 0 [lmap {endpoint entry} $found {list $endpoint {*}$entry}]]
}

# {name instance stage_delay} of each candidate cell on the path, the launching register included
proc path_cells {path} {
  set cells {}
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
    if {$inst ne "" && [$pin is_driver]} {
      set name [get_full_name $inst]
      if {[dict exists $::candidates $name]} {
        lappend cells [list $name $inst [expr {$arrival - $last_arrival}]]
      }
    }
    set last_inst $inst
    set last_arrival $arrival
  }
  return $cells
}

# worst setup slack at the slow corner through the cell's pins
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swapped {}
set frozen {}
proc swap {name vt} {
  set inst [dict get $::candidates $name]
  set master_name [get_property $inst ref_name]
  set new [twin $master_name $vt]
  if {$new eq ""} {
    return 0
  }
  if {![dict exists $::swapped $name]} {
    dict set ::swapped $name $master_name
  }
  replace_cell $inst $new
  return 1
}

# {endpoint slack cells} of each hold miss under the target that is new or deeper by more than 0.1 ps
proc hold_misses {corner} {
  set misses {}
  foreach entry [failing_paths min $corner $::hold_target] {
    lassign $entry endpoint slack cells
    if {![dict exists $::hold_before $corner $endpoint] || $slack < [dict get $::hold_before $corner $endpoint] - 0.1} {
      lappend misses [list $endpoint $slack $cells]
    }
  }
  return $misses
}

proc log_figures {label} {
  set now [figures]
  sta::find_requireds
  set tracked [sta::worst_slack -corner slow -max]
  if {abs($tracked - [searched_worst_slack max slow]) > 1.0} {
    puts [format "note: sta::worst_slack %.1f ps at the slow corner after %s, the path search %.1f ps" $tracked $label \
      [searched_worst_slack max slow]]
  }
  puts [format "%s: setup WNS slow %.1f ps, hold WNS slow %.1f typical %.1f fast %.1f ps, leakage %.3f mW, SLVT %d LVT %d RVT %d, %d swaps, %d s" \
    $label [dict get $now setup_slow] [dict get $now hold_slow] [dict get $now hold_typical] [dict get $now hold_fast] \
    [dict get $now leakage] [dict get $now SL] [dict get $now L] [dict get $now R] [dict size $::swapped] \
    [expr {[clock seconds] - $::start_time}]]
  return $now
}

update_port_offsets "before the swaps"
set before [log_figures before]
set ports_before [port_figures]

# setup
# A failing path gets its slowest stages one flavour faster until 15% of their delay covers its shortfall, as in the
# release's swap stage. Swaps that take a hold path under the target, or deeper where it already was, are undone.
proc repair_setup {label} {
  set attempts {}
  for {set round 1} {$round <= 30} {incr round} {
    set failing [failing_paths max slow $::setup_target]
    if {[llength $failing] == 0} {
      return
    }
    set picked {}
    foreach entry $failing {
      lassign $entry endpoint slack cells
      dict incr attempts $endpoint
      set shortfall [expr {($::setup_target - $slack) * [dict get $attempts $endpoint]}]
      foreach stage [lsort -real -decreasing -index 2 $cells] {
        if {$shortfall <= 0} {
          break
        }
        lassign $stage name inst delay
        set vt [faster [flavour [get_property $inst ref_name]]]
        if {[dict exists $picked $name]} {
          set shortfall [expr {$shortfall - 0.15 * $delay}]
        } elseif {$vt ne "" && ![dict exists $::frozen up,$name] && [twin [get_property $inst ref_name] $vt] ne ""} {
          dict set picked $name $vt
          set shortfall [expr {$shortfall - 0.15 * $delay}]
        }
      }
    }
    if {[dict size $picked] == 0} {
      puts "$label round $round: no faster cell left on the [llength $failing] failing paths"
      return
    }
    set counts [share]
    if {100.0 * ([dict get $counts SL] + [dict size $picked]) / [dict get $counts cells] > $::slvt_limit} {
      puts "$label round $round: the SLVT share would pass $::slvt_limit%, so the swaps stop"
      return
    }
    set previous {}
    dict for {name vt} $picked {
      dict set previous $name [get_property [dict get $::candidates $name] ref_name]
      swap $name $vt
    }
    refresh

    # undo on any path whose hold they harm
    set undone 0
    while 1 {
      set undo {}
      foreach corner $::corners {
        foreach miss [hold_misses $corner] {
          foreach stage [lindex $miss 2] {
            set name [lindex $stage 0]
            if {[dict exists $previous $name]} {
              dict set undo $name 1
            }
          }
        }
      }
      if {[dict size $undo] == 0} {
        break
      }
      foreach name [dict keys $undo] {
        replace_cell [dict get $::candidates $name] [dict get $previous $name]
        dict unset previous $name
        dict set ::frozen up,$name 1
        incr undone
      }
      refresh
    }
    log_figures [format "%s round %d: %d failing endpoints, %d faster, %d undone for hold" \
      $label $round [llength $failing] [dict size $picked] $undone]
  }
}

# hold
# A path under the hold target gets its slowest stages one flavour slower where their setup slack has room for it,
# until a quarter of their delay at that corner covers its shortfall.
proc repair_hold {} {
  set attempts {}
  for {set round 1} {$round <= 20} {incr round} {
    set failing {}
    foreach corner $::corners {
      foreach entry [failing_paths min $corner $::hold_target] {
        lappend failing [list $corner {*}$entry]
      }
    }
    if {[llength $failing] == 0} {
      return
    }

    set picked {}
    foreach entry $failing {
      lassign $entry corner endpoint slack stages
      dict incr attempts $corner,$endpoint
      set shortfall [expr {($::hold_target - $slack) * [dict get $attempts $corner,$endpoint]}]
      foreach stage [lsort -real -decreasing -index 2 $stages] {
        if {$shortfall <= 0} {
          break
        }
        lassign $stage name inst delay
        set vt [slower [flavour [get_property $inst ref_name]]]
        if {[dict exists $picked $name]} {
          set shortfall [expr {$shortfall - 0.25 * $delay}]
        } elseif {$vt ne "" && ![dict exists $::frozen down,$name] && [twin [get_property $inst ref_name] $vt] ne ""
                  && [cell_slack $inst] > $::setup_target + 20.0} {
          dict set picked $name $vt
          set shortfall [expr {$shortfall - 0.25 * $delay}]
        }
      }
    }
    if {[dict size $picked] == 0} {
      puts "hold round $round: no cell with setup slack to spare on the [llength $failing] paths under the target"
      return
    }
    set previous {}
    dict for {name vt} $picked {
      dict set previous $name [get_property [dict get $::candidates $name] ref_name]
      swap $name $vt
    }
    refresh
    set limits [repair_limits $previous]
    log_figures [format "hold round %d: %d paths under the target, %d slower, %d undone for slew and load" \
      $round [llength $failing] [dict size $picked] $limits]
  }
}

# slew and capacitance limits
# A slower driver has a weaker output, so a swap that breaks Liberty's limit on a pin is undone on its net's driver.
proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        dict set pins $name $pin
      }
    }
  }
  return [dict values $pins]
}

proc repair_limits {start} {
  set undone 0
  for {set round 1} {$round <= 10} {incr round} {
    set undo {}
    foreach pin [limit_violations] {
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [$driver instance]]
        if {[dict exists $start $name] && [get_property [$driver instance] ref_name] ne [dict get $start $name]} {
          dict set undo $name [dict get $start $name]
        }
      }
    }
    if {[dict size $undo] == 0} {
      break
    }
    dict for {name master_name} $undo {
      replace_cell [dict get $::candidates $name] $master_name
      dict set ::frozen down,$name 1
      incr undone
    }
    refresh
  }
  return $undone
}

# leakage
# Cells step one flavour slower in rounds of falling setup slack. After each round, paths under the setup target
# take back the round's swaps on their slowest stages until a third of their delay covers the shortfall, and those
# cells stay as they are.
proc recover_leakage {threshold} {
  set start {}
  set picked 0
  dict for {name inst} $::candidates {
    if {[dict exists $::frozen down,$name]} {
      continue
    }
    set master_name [get_property $inst ref_name]
    set vt [slower [flavour $master_name]]
    if {$vt eq "" || [twin $master_name $vt] eq ""} {
      continue
    }
    if {[cell_slack $inst] > $threshold} {
      dict set start $name $master_name
    }
  }
  dict for {name master_name} $start {
    incr picked [swap $name [slower [flavour $master_name]]]
  }
  refresh

  set undone 0
  set attempts {}
  for {set round 1} {$round <= 40} {incr round} {
    set failing [failing_paths max slow $::setup_target]
    if {[llength $failing] == 0} {
      break
    }
    set undo {}
    foreach entry $failing {
      lassign $entry endpoint slack cells
      dict incr attempts $endpoint
      set shortfall [expr {($::setup_target - $slack) * [dict get $attempts $endpoint]}]
      foreach stage [lsort -real -decreasing -index 2 $cells] {
        if {$shortfall <= 0} {
          break
        }
        lassign $stage name inst delay
        if {[dict exists $start $name] && [get_property $inst ref_name] ne [dict get $start $name]} {
          dict set undo $name 1
          set shortfall [expr {$shortfall - 0.33 * $delay}]
        }
      }
    }
    if {[dict size $undo] == 0} {
      puts [format "leakage above %.0f ps: %d failing paths hold no cell of this round" $threshold [llength $failing]]
      break
    }
    foreach name [dict keys $undo] {
      replace_cell [dict get $::candidates $name] [dict get $start $name]
      dict set ::frozen down,$name 1
      incr undone
    }
    refresh
  }
  set limits [repair_limits $start]
  log_figures [format "leakage above %.0f ps: %d slower, %d undone for setup, %d for slew and load" \
    $threshold $picked $undone $limits]
}

# hold misses present before the ECO are kept with their slack, so that a faster cell may not deepen them
set hold_before {}
foreach corner $corners {
  dict set hold_before $corner {}
  foreach entry [failing_paths min $corner $hold_target] {
    lassign $entry endpoint slack
    dict set hold_before $corner $endpoint $slack
  }
}

puts "hold paths under the target before the swaps: [join [lmap corner $corners {string cat $corner " " [dict size [dict get $hold_before $corner]]}] {, }]"
repair_setup setup
repair_hold
# The rounds end at 80 ps, so that a cell with less setup slack keeps its flavour unless the setup or hold repair
# takes it.
set thresholds [expr {[info exists ::env(THRESHOLDS)] ? $::env(THRESHOLDS) : {400 250 160 110 80}}]
# The offsets are measured again only after these rounds, since a measurement takes about 100 s.
foreach threshold $thresholds {
  recover_leakage $threshold
}
update_port_offsets "final setup"
repair_setup "final setup"
repair_hold
# Swapped registers load the clock trees a little differently, so the sign-off may pick other reference registers
# on the final cells; the repairs run again until the picks of the final cells leave nothing under a target.
for {set pass 1} {1} {incr pass} {
  update_port_offsets "final cells, pass $pass"
  set now [figures]
  set short [expr {[dict get $now setup_slow] < $setup_target}]
  foreach corner $corners {
    if {[dict get $now hold_$corner] < $hold_target} {
      set short 1
    }
  }
  if {!$short || $pass == 3} {
    break
  }
  repair_setup "port setup, pass $pass"
  repair_hold
}
# The SPEF is read again, so that the figures below rest on a fresh annotation of the swapped cells.
set loop_setup [stated_worst_slack max slow]
annotate
set after [log_figures after]
set ports_after [port_figures]
if {abs([dict get $after setup_slow] - $loop_setup) > 0.1} {
  error [format "setup WNS is %.2f ps on the SPEF read again and %.2f ps in the rounds" [dict get $after setup_slow] $loop_setup]
}

# swap list, for the apply step
set changed {}
dict for {name master_name} $swapped {
  set inst [dict get $candidates $name]
  if {[get_property $inst ref_name] ne $master_name} {
    lappend changed [list $name [[sta::sta_to_db_inst $inst] getName] $master_name [get_property $inst ref_name]]
  }
}
set directions {}
foreach line $changed {
  dict incr directions "[flavour [lindex $line 2]] to [flavour [lindex $line 3]]"
}
set listing [open $out_dir/swaps.rpt w]
foreach line [lsort -index 0 $changed] {
  puts $listing $line
}
close $listing

# report
set report [open $reports/leakage_swap.rpt w]
puts $report "threshold-voltage swap for leakage and margin on [file tail $in_db], parasitics: $parasitics"
puts $report [format "targets: setup %.1f ps at the slow corner, hold %.1f ps at every corner" $setup_target $hold_target]
puts $report "port paths: slack as the sign-off states it, with the register it picks at each corner for the port budgets where that is lower"
foreach line $port_lines {
  puts $report $line
}
puts $report [format "%-36s %10s %10s" "" before after]
foreach corner $corners {
  puts $report [format "%-36s %10.1f %10.1f" "setup WNS, $corner (ps)" [dict get $before setup_$corner] [dict get $after setup_$corner]]
}
foreach corner $corners {
  puts $report [format "%-36s %10.1f %10.1f" "hold WNS, $corner (ps)" [dict get $before hold_$corner] [dict get $after hold_$corner]]
}
foreach side {input output} label {"from inputs" "to outputs"} {
  foreach type {setup hold} {
    foreach corner $corners {
      puts $report [format "%-36s %10.1f %10.1f" "$type WNS $label, $corner (ps)" \
        [dict get $ports_before ${type}_${side}_$corner] [dict get $ports_after ${type}_${side}_$corner]]
    }
  }
}
puts $report [format "%-36s %10.3f %10.3f" "standard-cell leakage, slow (mW)" [dict get $before leakage] [dict get $after leakage]]
foreach vt {SL L R} label {SLVT LVT RVT} {
  puts $report [format "%-36s %10d %10d" "$label cells" [dict get $before $vt] [dict get $after $vt]]
}
foreach vt {SL L R} label {SLVT LVT RVT} {
  puts $report [format "%-36s %10.2f %10.2f" "$label share (%)" [expr {100.0 * [dict get $before $vt] / [dict get $before cells]}] \
    [expr {100.0 * [dict get $after $vt] / [dict get $after cells]}]]
}
dict for {direction count} $directions {
  puts $report [format "swaps %-30s %10d" $direction $count]
}
puts $report [format "swaps in all %d, run time %d s" [llength $changed] [expr {[clock seconds] - $start_time}]]
close $report
puts [exec cat $reports/leakage_swap.rpt]

if {[dict get $after setup_slow] < $setup_target} {
  puts [format "note: setup WNS %.1f ps is under the target of %.1f ps" [dict get $after setup_slow] $setup_target]
}
foreach corner $corners {
  if {[dict get $after hold_$corner] < $hold_target} {
    puts [format "note: hold WNS %.1f ps at the %s corner is under the target of %.1f ps" [dict get $after hold_$corner] \
      $corner $hold_target]
  }
}
