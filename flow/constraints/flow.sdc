source [file join [file dirname [info script]] func.sdc]

# scan_en is left free during implementation so that the shift paths from each scan output to the next scan input
# get hold repair; the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

# scan_en only changes in shift, whose 10 ns period spans at least nine cycles of either clock
set_multicycle_path -setup -end 9 -from [get_ports scan_en]
set_multicycle_path -hold -end 8 -from [get_ports scan_en]

# Ideal clocks get no reconvergence credit, so the 0 to 120 ps window of clk_axi would also land on every path that
# starts and ends on clk_axi, and hold repair would pad them all by 120 ps. Before the clock tree, clk_axi takes the
# window's middle and the crossings take the rest as uncertainty. With a built tree the window of the functional
# mode stands as it is.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -source 60 [get_clocks clk_axi]
  set_clock_uncertainty -setup 95 -from [get_clocks clk] -to [get_clocks clk_axi]
  set_clock_uncertainty -setup 95 -from [get_clocks clk_axi] -to [get_clocks clk]
  set_clock_uncertainty -hold 68 -from [get_clocks clk] -to [get_clocks clk_axi]
  set_clock_uncertainty -hold 68 -from [get_clocks clk_axi] -to [get_clocks clk]
}
