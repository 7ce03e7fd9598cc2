source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD)/pins.odb
source $::env(FLOW_DIR)/scripts/floorplan_plan.tcl

# rows stop at each bank's keep-out, so that no tap lands beside the shorter macros of a bank
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  dict for {bank keepout} $bank_box {
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set margin [expr {round($halo * $dbu)}]
    if {[$box yMax] > $y0 - $margin && [$box yMin] < $y1 + $margin} {
      lappend cuts [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
    }
  }
  if {[llength $cuts] == 0} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  lassign [$row getOrigin] origin y
  set name [$row getName]
  set orient [$row getOrient]
  set pieces {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    lappend pieces [list $start [expr {$origin + (($low - $origin) / $step) * $step}]]
    set start [expr {max($start, $origin + (($high - $origin + $step - 1) / $step) * $step)}]
  }
  lappend pieces [list $start [$box xMax]]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {($x1 - $x0) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $step
      incr index
    }
  }
}

# taps and end caps, rows also cut around each macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M7 straps are minimum width, VDD and VSS on the two free tracks between reserved ones, so a pair spans
# tracks 3k+1 and 3k+2 and leaves the reserved tracks 3k and 3k+3 clear. They carry the block's supply pins.
set m7_pair_pitch [expr {28 * 0.192}]
set m7_first [expr {ceil(($core_x0 + 1.0 - 0.080) / 0.192) * 0.192 + 0.080}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pair_pitch \
  -offset [expr {$m7_first - $core_x0}] -starts_with POWER
# The rail vias between M1 and M2 are cut at four times the minimum pitch. At the minimum, their 3.9 million cuts
# were the largest part of the detailed router's design-rule geometry (run r18), and the rail drop is far below that of the
# register files' supplies.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.144 0.144}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the M6 to M7 cuts 34 nm apart, and the via spacing rule wants them 78 nm apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# register files, whose supplies are M4 bars across the macro
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [list $halo $halo $halo $halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(BUILD)/pdn.odb
