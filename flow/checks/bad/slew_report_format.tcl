# the slew violators of the setup-swap stage, read from a report whose figures carry their units
source [file join [file dirname [info script]] fanout_design.tcl]
eval [proc_text $::env(FLOW_DIR)/scripts/eco_vt_swap.tcl slew_violators]

set_max_transition 1 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set planted_report [regsub -all -line {(-?\d+\.\d+)(?=.*\(VIOLATED\))} $report {\1 ps}]
puts "[sta::max_slew_violation_count] pins over the limit, reported as"
puts $planted_report

rename report_check_types ""
proc report_check_types {args} {
  puts $::planted_report
}
puts "read [llength [slew_violators]] violators"
