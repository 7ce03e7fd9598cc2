# SLVT cells over all standard cells, taps and fill left out by their LEF class, with the LVT and RVT shares beside
if {[catch {
  set path $::env(FINAL_DB)
  if {![file readable $path]} {
    error "cannot read $path"
  }
  read_db $path
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fill
    } elseif {[string match *_SL $name]} {
      dict incr counts slvt
    } elseif {[string match *_L $name]} {
      dict incr counts lvt
    } elseif {[string match *_R $name]} {
      dict incr counts rvt
    } else {
      dict incr counts other
    }
  }
  foreach kind {macros taps fill slvt lvt rvt other} {
    dict incr counts $kind 0
  }
  set cells [expr {[dict get $counts slvt] + [dict get $counts lvt] + [dict get $counts rvt] + [dict get $counts other]}]
  if {$cells == 0} {
    error "no standard cells in $path"
  }
  foreach kind {slvt lvt rvt other} {
    dict set shares $kind [expr {100.0 * [dict get $counts $kind] / $cells}]
  }
  puts [format "standard cells %d: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%), other %d; left out: %d taps, %d fill and decap, %d macros" \
    $cells [dict get $counts slvt] [dict get $shares slvt] [dict get $counts lvt] [dict get $shares lvt] \
    [dict get $counts rvt] [dict get $shares rvt] [dict get $counts other] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
  set share [dict get $shares slvt]
  if {$share > 35.0} {
    puts [format "fail: SLVT share %.1f%% of %d standard cells, above 35%% (LVT %.1f%%, RVT %.1f%%)" $share $cells \
      [dict get $shares lvt] [dict get $shares rvt]]
    exit 1
  }
  puts [format "pass: SLVT share %.1f%% of %d standard cells, at most 35%% (LVT %.1f%%, RVT %.1f%%)" $share $cells \
    [dict get $shares lvt] [dict get $shares rvt]]
} message]} {
  puts "fail: could not run: $message"
  exit 1
}
