# a copy of a database with one M7 shape of every kind on or beside a reserved track
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set y0 [expr {[$die yMin] + [$die dy] / 4}]
set y1 [expr {[$die yMin] + [$die dy] / 2}]

proc track {number} {
  global dbu
  return [expr {round(0.016 * $dbu) + $number * 3 * round(0.064 * $dbu)}]
}

# signal wire, via and patch
set net [odb::dbNet_create $block planted_m7]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [track 100] $y0
$encoder addPoint [track 100] $y1
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {[track 200] - 1000}] $y0
$encoder addPoint [track 200] $y0
$encoder addTechVia [$tech findVia VIA67]
$encoder addRect [expr {3 * round(0.064 * $dbu) - $half}] 0 [expr {3 * round(0.064 * $dbu) + $half}] 400
$encoder end

# supply stripe
foreach supply [$block getNets] {
  if {[$supply getSigType] eq "POWER"} {
    break
  }
}
set swire [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $swire $m7 [expr {[track 300] - $half}] $y0 [expr {[track 300] + $half}] $y1 STRIPE

# fill beside a track, 1 nm from a wire on it
odb::dbFill_create $block 0 0 $m7 [expr {[track 400] + $half + 1}] $y0 [expr {[track 400] + 3 * $half + 1}] $y1

# block pin
set bterm [odb::dbBTerm_create $net planted_m7]
$bterm setIoType INPUT
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $m7 [expr {[track 500] - $half}] [expr {[$die yMax] - 400}] [expr {[track 500] + $half}] [$die yMax]
$pin setPlacementStatus FIRM

# instance of a master with an M7 obstruction
set lib [odb::dbLib_create $db planted $tech]
set master [odb::dbMaster_create $lib PLANTED_M7]
$master setWidth 2000
$master setHeight 2160
$master setType BLOCK
odb::dbBox_create $master $m7 1000 0 [expr {1000 + 2 * $half}] 2160
$master setFrozen
set inst [odb::dbInst_create $block $master planted_m7]
$inst setOrient MY
$inst setLocation [expr {[track 600] - 1000 + $half}] $y0
$inst setPlacementStatus FIRM

puts "planted M7 shapes on reserved tracks 100, 200, 201, 300, 500 and 600, and beside 400"
write_db $::env(OUTPUT_DB)
