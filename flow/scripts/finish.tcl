source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/eco.odb
source $platform/setRC.tcl

# fill, after routing as the cells carry only the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/6_final.odb
write_def $::env(FINAL_DEF)
write_verilog $::env(BUILD)/6_final.v
