set out $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# a view that is missing or empty stops the read-back
proc view {name} {
  set path $::out/$name
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
  return $path
}

# the netlist with supplies as the top's layout-versus-schematic and power runs read it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog [view pws_pg.v]
link_design pws
set block [ord::get_db_block]

# ports against the pin order
set order {}
set file [open [view pws_pins.txt]]
while {[gets $file line] >= 0} {
  if {![string match #* $line]} {
    dict set order [lindex $line 2] 1
  }
}
close $file
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
foreach name [concat [dict keys $order] VDD VSS] {
  if {![dict exists $ports $name]} {
    fail "port $name is not in pws_pg.v"
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $order $name] && $name ni {VDD VSS}} {
    fail "port $name of pws_pg.v is not in the pin order"
  }
}

# every supply pin of every instance on its rail
set physical 0
set unpowered 0
foreach inst [$block getInsts] {
  set signal 0
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      set signal 1
      continue
    }
    set net [$iterm getNet]
    set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $rail} {
      if {$unpowered < 10} {
        fail "[$inst getName] [[$iterm getMTerm] getName] is not on $rail"
      }
      incr unpowered
    }
  }
  if {!$signal} {
    incr physical
  }
}
puts "[llength [$block getInsts]] instances in pws_pg.v, $physical of them taps, fill and decaps, $unpowered supply pins off their rail"

if {$failures} {
  puts "$failures failures"
  exit 1
}
