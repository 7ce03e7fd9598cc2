source [file join [file dirname [info script]] ../../constraints/func.sdc]

# tighter than any tree can meet
set_max_transition 10 -clock_path [all_clocks]
