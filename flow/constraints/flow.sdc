source [file join [file dirname [info script]] func.sdc]

# scan_en is left free during implementation so that the shift paths from each scan output to the next scan input
# get hold repair; the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

# scan_en is constant in every sign-off mode (case analysis), so its own fanout to the scan enables is never timed
# there. Here it is free only so that the shift paths into the scan inputs are timed and repaired, and its
# paths to the enables are cut: they would otherwise draw hold buffers onto 18,000 enable pins.
set_false_path -from [get_ports scan_en]
