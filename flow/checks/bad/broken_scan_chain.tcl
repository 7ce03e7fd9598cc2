# the scan reorder of the tree stage on a tree database with one chain cut between two flops
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(SOURCE_DB)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/scripts/routing.tcl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scripts/dont_use.tcl
set_wire_rc -clock -layer M5

# the reorder follows a chain through any buffer on its net, so the cut net must feed no buffer and no other scan
# input, and must be driven by a scan flop
set cut ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SI]
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set others 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {[regexp {^(SDFH.*:SI|DLL.*:D|(BUF|HB).*:A)$} $master:$mterm]} {
      incr others
    }
  }
  if {$others == 1} {
    set cut $net
    break
  }
}
if {$cut eq ""} {
  error "no scan input fed straight by another scan flop"
}
$pin disconnect
puts "scan input of [$inst getName] cut from net [$cut getName]"

source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
