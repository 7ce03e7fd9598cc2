set build $::env(BUILD)
set leakage $::env(LEAKAGE)
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build/6_final.odb"}]
set swaps [expr {[info exists ::env(SWAPS)] ? $::env(SWAPS) : "$leakage/swaps.rpt"}]

source [file join [file dirname [info script]] libraries.tcl]
read_db $in_db
set db [ord::get_db]
set block [ord::get_db_block]

# RVT masters
# The release 1.0 database holds the LVT and SLVT cells only.
set rvt_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[$db findLib [file rootname [file tail $rvt_lef]]] eq "NULL"} {
  read_lef -library $rvt_lef
}

# port nets as finish.tcl named them
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getName] ne [$port getName]} {
    error "port [$port getName] is on net [$net getName] in $in_db, not on a net of its own name"
  }
}

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  return [lsort $pins]
}

# each line: instance, its database name, master before, master after
# Only the threshold steps of the ECO are taken, each between masters of one cell name that differ in the
# flavour suffix alone.
set steps {{L R} {SL L} {SL R} {L SL}}
set counts {}
set count 0
set file [open $swaps]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} fields] || $fields != 4} {
    error "cannot read swap line: $line"
  }
  lassign $line name db_name before after
  set inst [$block findInst $db_name]
  if {$inst eq "NULL"} {
    error "no instance $db_name in $in_db"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $before} {
    error "$name is [$master getName] in $in_db, not $before"
  }
  if {![regexp {^(.+)_(R|L|SL)$} $before -> cell from] || ![regexp {^(.+)_(R|L|SL)$} $after -> after_cell to] ||
      $after_cell ne $cell || [list $from $to] ni $steps} {
    error "$name: $before to $after is not a threshold swap of the ECO"
  }
  set new_master [$db findMaster $after]
  if {$new_master eq "NULL"} {
    error "no master $after"
  }
  if {[$new_master getWidth] != [$master getWidth] || [$new_master getHeight] != [$master getHeight]} {
    error "$name: $after is [$new_master getWidth] by [$new_master getHeight], $before [$master getWidth] by [$master getHeight]"
  }
  if {[pin_names $new_master] ne [pin_names $master]} {
    error "$name: $after has pins [pin_names $new_master], $before [pin_names $master]"
  }

  set place [list {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
  set pins [connections $inst]
  if {![$inst swapMaster $new_master]} {
    error "cannot swap $name to $after"
  }
  if {[list {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    error "$name moved in the swap to $after"
  }
  if {[connections $inst] ne $pins} {
    error "$name lost or changed connections in the swap to $after"
  }
  dict incr counts "$from to $to"
  incr count
}
close $file
if {$count == 0} {
  error "no swaps in $swaps"
}

puts "$count threshold swaps applied to [file tail $in_db]: [join [lmap {step number} $counts {string cat "$number $step"}] {, }]"

# no refill and no routing: fill and wires stay as in the start database
file mkdir $leakage
write_db $leakage/6_final.odb
write_def $leakage/6_final.def
write_verilog $leakage/6_final.v
