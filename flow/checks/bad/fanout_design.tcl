# an inverter with two loads and no constraints, read with the flow's libraries
suppress_message STA 1212
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog [file join [file dirname [info script]] fanout.v]
link_design fanout

# a proc of a flow script, taken by its text so that the test runs the flow's own code
proc proc_text {file name} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -glob $lines "proc $name *"]
  if {$start < 0} {
    error "no proc $name in $file"
  }
  set text ""
  foreach line [lrange $lines $start end] {
    append text $line "\n"
    if {[info complete $text]} {
      return $text
    }
  }
  error "proc $name in $file does not end"
}
