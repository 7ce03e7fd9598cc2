source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/eco.odb
source $platform/setRC.tcl

# fill, after routing as the cells carry only the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# each port on a net of its own name
# A port buffer moves its port onto a new net, and the net behind the buffer keeps the port's name. The netlist
# writer then gives that net and the port one name, which closes a loop through the buffer, and it connects an input
# port to nothing when its net has another name (run r11). The net behind the buffer is renamed, and the port's net
# takes the port's name.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set port_net [$port getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq $name} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set bracket [string first {[} $name]
    set new_name [expr {$bracket < 0 ? "${name}_core" :
      "[string range $name 0 [expr {$bracket - 1}]]_core[string range $name $bracket end]"}]
    if {[$block findNet $new_name] ne "NULL"} {
      error "cannot rename net $name: $new_name exists"
    }
    $net rename $new_name
  }
  $port_net rename $name
  incr renamed
}
puts "port nets renamed to their port's name: $renamed"

write_db $::env(BUILD)/6_final.odb
write_def $::env(FINAL_DEF)
write_verilog $::env(BUILD)/6_final.v
