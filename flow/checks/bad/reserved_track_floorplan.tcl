# a copy of a placed database with reserved M7 tracks back on the grid, one of them without its obstruction,
# and a signal wire and a supply strap on two others
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set y0 [expr {[$die yMin] + [$die dy] / 4}]
set y1 [expr {[$die yMin] + [$die dy] / 2}]

proc track {number} {
  global dbu
  return [expr {round(0.016 * $dbu) + $number * 3 * round(0.064 * $dbu)}]
}

# routing grid
[$block findTrackGrid $m7] addGridPatternX [track 10] 1 [expr {3 * round(0.064 * $dbu)}]

# obstruction
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && ([$box xMin] + [$box xMax]) / 2 == [track 20]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  error "found $removed obstructions over reserved track 20"
}

# signal wire
set net [odb::dbNet_create $block planted_m7]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [track 100] $y0
$encoder addPoint [track 100] $y1
$encoder end

# supply strap
foreach supply [$block getNets] {
  if {[$supply getSigType] eq "POWER"} {
    break
  }
}
set swire [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $swire $m7 [expr {[track 300] - $half}] $y0 [expr {[track 300] + $half}] $y1 STRIPE

puts "reserved track 10 on the M7 grid, track 20 without its obstruction, shapes on tracks 100 and 300"
write_db $::env(OUTPUT_DB)
