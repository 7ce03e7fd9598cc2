source [file join [file dirname [info script]] func.sdc]

# scan_en is left free during implementation so that the shift paths from each scan output to the next scan input
# get hold repair; the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

# scan_en only changes in shift, whose 10 ns period spans at least nine cycles of either clock
set_multicycle_path -setup -end 9 -from [get_ports scan_en]
set_multicycle_path -hold -end 8 -from [get_ports scan_en]
