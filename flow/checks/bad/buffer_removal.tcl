# the synthesis-buffer removal of global placement, with a remove_buffers that takes every buffer whatever it is
# given, as the tool does for an argument that matches nothing
suppress_message STA 1212
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog [file join [file dirname [info script]] buffers.v]
link_design buffers

set channel [open $::env(FLOW_DIR)/scripts/global_place.tcl]
set text [read $channel]
close $channel
set start [string first "# synthesis buffers" $text]
set end [string first "# port buffers" $text]
if {$start < 0 || $end < $start} {
  error "no synthesis-buffer removal in global_place.tcl"
}

rename remove_buffers stock_remove_buffers
proc remove_buffers {args} {
  stock_remove_buffers
}
eval [string range $text $start [expr {$end - 1}]]
