# Cells that the flow does not use, defined once for every stage. Each entry is a pattern, the stages that keep it out
# (synth for synthesis, layout for placement, the clock trees, repair and the ECO stages) and the reason.
#
# Sourced in OpenROAD, the file sets the layout list and defines hold_repair. Run as a script, it prints the list of
# the stage that its argument names (tclsh flow/scripts/dont_use.tcl synth), which the Makefile hands to synthesis.
set dont_use_entries {
  {*x1p*_ASAP7*} {synth layout}
    "cells of fractional drive (x1p5 and the like), which the platform's own list keeps out to ease congestion"
  {*xp*_ASAP7*} {synth layout}
    "cells of fractional drive (xp33, xp5, xp67), kept out as the platform's own list does; the delay cells of the
    HB family, which match it, are freed for hold repair alone (hold_cells below)"
  {SDF*} {synth}
    "scan flip-flops: synthesis maps plain flip-flops, and the floorplan stage swaps them for SDFH scan flops"
  {SDFL*} {layout}
    "scan flip-flops of the falling edge: every register of the design takes the rising edge, so no repair may size
    a flop into one"
  {ICG*} {synth layout}
    "integrated clock gates: the design's clock gates are instantiated in its RTL, and no other step maps to, adds or
    resizes one"
  {DFFHQx4_ASAP7_75t_*} {synth layout}
    "the flip-flop with Q that synthesis would map every register to has no scan twin; DFFHQN maps to SDFH"
}

# Delay cells of the kit (HB1xp67 to HB4xp67), used by hold repair only: they give the most delay for their area,
# and the repairs for setup, slew and load keep to the stronger buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc dont_use_patterns {stage} {
  set patterns {}
  foreach {pattern stages reason} $::dont_use_entries {
    if {$stage in $stages} {
      lappend patterns $pattern
    }
  }
  return $patterns
}

if {[info exists argv0] && [file tail $argv0] eq "dont_use.tcl"} {
  # run as a script
  if {[llength $argv] != 1 || [lindex $argv 0] ni {synth layout}} {
    puts stderr "usage: tclsh dont_use.tcl synth|layout"
    exit 1
  }
  puts [join [dont_use_patterns [lindex $argv 0]] " "]
  exit 0
}

set_dont_use [dont_use_patterns layout]

# Hold repair with the delay cells freed for its own run. The resizer checks each cell that it inserts against the
# Liberty slew and load limits, and the repairs after it keep to the list above.
proc hold_repair {args} {
  set cells [get_lib_cells $::hold_cells]
  if {[llength $cells] == 0} {
    error "no delay cell of the hold repair is loaded"
  }
  unset_dont_use $cells
  set status [catch {repair_timing -hold {*}$args} result options]
  set_dont_use $cells
  return -options $options $result
}
