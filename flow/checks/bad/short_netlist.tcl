# the synthesized netlist with every tenth standard cell left out
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(SOURCE_NETLIST)
link_design pws

set removed 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [incr seen] % 10 != 0} {
    continue
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "left out $removed of $seen standard cells"
write_verilog $::env(OUTPUT_NETLIST)
