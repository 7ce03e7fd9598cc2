# the worst slack of the leakage swap stage on a design without clocks
source [file join [file dirname [info script]] fanout_design.tcl]
eval [proc_text [file dirname $::env(FLOW_DIR)]/eco/leakage_swap.tcl searched_worst_slack]

puts "worst slack [searched_worst_slack max slow] ps at the slow corner"
