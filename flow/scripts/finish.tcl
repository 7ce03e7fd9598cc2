source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/eco.odb
source $platform/setRC.tcl

# fill, after routing as the cells carry only the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# net names off the ports
# A port buffer moves its port onto a new net, and the net behind the buffer keeps the port's name. The netlist
# would give that net and the port one name and close a loop through the buffer (run r11), so the net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$port getNet]} {
    continue
  }
  set bracket [string first {[} $name]
  set new_name [expr {$bracket < 0 ? "${name}_core" : "[string range $name 0 [expr {$bracket - 1}]]_core[string range $name $bracket end]"}]
  if {[$block findNet $new_name] ne "NULL"} {
    error "cannot rename net $name: $new_name exists"
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed off their port's name: $renamed"

write_db $::env(BUILD)/6_final.odb
write_def $::env(FINAL_DEF)
write_verilog $::env(BUILD)/6_final.v
