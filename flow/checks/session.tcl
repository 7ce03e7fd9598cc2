# libraries, final database and parasitics for the timing checks
set path $::env(FINAL_DB)
if {![file readable $path]} {
  error "cannot read $path"
}
suppress_message STA 1212
source [file normalize $::env(FLOW_DIR)/../eco/libraries.tcl]
read_db $path
source $platform/setRC.tcl
set block [ord::get_db_block]

if {[info exists ::env(SLOW_SPEF)] || [info exists ::env(FAST_SPEF)]} {
  read_spef -corner slow $::env(SLOW_SPEF)
  read_spef -corner fast $::env(FAST_SPEF)
  set parasitics "SPEF [file tail $::env(SLOW_SPEF)] and [file tail $::env(FAST_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, no SPEF given"
}
puts "parasitics: $parasitics"

# {clock corner rise|fall} {early late} in ps: arrival of each clock edge at a pin, from its path tags
proc clock_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) [v^](min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner - clock edge kind]} {
            continue
          }
          if {$kind ne "prop"} {
            error "$clock is ideal at [get_full_name $pin]"
          }
          set key [list $clock $corner [expr {$edge eq "^" ? "rise" : "fall"}]]
          set time [expr {1e12 * [$path arrival]}]
          if {![dict exists $found $key]} {
            dict set found $key [list $time $time]
          }
          lassign [dict get $found $key] early late
          dict set found $key [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
        }
        $paths finish
      }
    }
  }
  return $found
}

# A built tree drives every register and clock gate through at least one buffer from its port.
proc require_clock_tree {block} {
  foreach clock {clk clk_axi} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no port $clock"
    }
    set direct 0
    foreach iterm [[$port getNet] getITerms] {
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct > 0} {
      error "no clock tree built: port $clock drives $direct registers and clock gates directly"
    }
  }
}
