# a copy of a database with four buffers added at the root of the clk_axi tree
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set net [[$block findBTerm clk_axi] getNet]
set loads [$net getITerms]
lassign [[[lindex $loads 0] getInst] getLocation] x y
foreach iterm $loads {
  $iterm disconnect
}
for {set stage 1} {$stage <= 4} {incr stage} {
  set buffer [odb::dbInst_create $block $master planted_clk_axi_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block planted_clk_axi_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  $iterm connect $net
}
puts "four buffers ahead of the [llength $loads] loads of the clk_axi port"
write_db $::env(OUTPUT_DB)
