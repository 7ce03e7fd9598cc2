// The kit's Liberty gives the clock gate only as a state table, which read_liberty leaves out.
`define scan_clock_gate(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`scan_clock_gate(ICGx1_ASAP7_75t_L)
`scan_clock_gate(ICGx2_ASAP7_75t_L)
`scan_clock_gate(ICGx2p67DC_ASAP7_75t_L)
`scan_clock_gate(ICGx3_ASAP7_75t_L)
`scan_clock_gate(ICGx4_ASAP7_75t_L)
`scan_clock_gate(ICGx4DC_ASAP7_75t_L)
`scan_clock_gate(ICGx5_ASAP7_75t_L)
`scan_clock_gate(ICGx5p33DC_ASAP7_75t_L)
`scan_clock_gate(ICGx6p67DC_ASAP7_75t_L)
`scan_clock_gate(ICGx8DC_ASAP7_75t_L)
`scan_clock_gate(ICGx1_ASAP7_75t_SL)
`scan_clock_gate(ICGx2_ASAP7_75t_SL)
`scan_clock_gate(ICGx2p67DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx3_ASAP7_75t_SL)
`scan_clock_gate(ICGx4_ASAP7_75t_SL)
`scan_clock_gate(ICGx4DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx5_ASAP7_75t_SL)
`scan_clock_gate(ICGx5p33DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx6p67DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx8DC_ASAP7_75t_SL)
`scan_clock_gate(ICGx1_ASAP7_75t_R)
`scan_clock_gate(ICGx2_ASAP7_75t_R)
`scan_clock_gate(ICGx2p67DC_ASAP7_75t_R)
`scan_clock_gate(ICGx3_ASAP7_75t_R)
`scan_clock_gate(ICGx4_ASAP7_75t_R)
`scan_clock_gate(ICGx4DC_ASAP7_75t_R)
`scan_clock_gate(ICGx5_ASAP7_75t_R)
`scan_clock_gate(ICGx5p33DC_ASAP7_75t_R)
`scan_clock_gate(ICGx6p67DC_ASAP7_75t_R)
`scan_clock_gate(ICGx8DC_ASAP7_75t_R)
