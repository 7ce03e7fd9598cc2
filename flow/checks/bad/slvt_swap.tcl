# a copy of a database with every second LVT cell swapped for its SLVT twin
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name _SL twin] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr seen
  set master [$db findMaster $twin]
  if {$seen % 2 == 0 && $master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped of $seen LVT cells to SLVT"
write_db $::env(OUTPUT_DB)
