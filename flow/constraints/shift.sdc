set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk_axi still comes through the top's divider register in shift, 0 to 120 ps after clk, which works against the
# crossings alone as in the functional mode
set_clock_uncertainty -setup 155 -from [get_clocks clk_axi] -to [get_clocks clk]
set_clock_uncertainty -hold 128 -from [get_clocks clk] -to [get_clocks clk_axi]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only (specification, Sizes and margins): their delays take 10% either way,
# and their setup and hold requirements both grow by 10%, which a check derate of 1.10 gives on the early (hold) and
# the late (setup) check, as a cell-delay derate leaves check arcs alone
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

# every scan flop shifts and every clock gate is open in this mode
set_case_analysis 1 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Signal ports only, because OpenSTA crashes on a load at the supply ports when the SDC is read again once the
# timing graph exists.
set_load 4 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# ports on clk
set core_in [get_ports {tlb_req_valid* tlb_req_data* wlk_req_credit* wlk_cpl_valid* wlk_cpl_data* rst_n scan_en scan_in*}]
set core_out [get_ports {tlb_req_credit* tlb_cpl_valid* tlb_cpl_data* wlk_req_valid* wlk_req_data* wlk_cpl_ready* scan_out*}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# ports on clk_axi
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready axi_rst_n}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi -max 2500 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 2500 $axi_out
set_output_delay {*}$axi -min 0 $axi_out
