# Stage tile: timing, size and cell mix of a saved stage, with REPORT_ODB, REPORT_SDC and REPORT_FILE set
# Timing is at the slow corner on estimated wires with ideal clocks, as the constraints give it.

source [file dirname [info script]]/libraries.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT_FILE) w]

# size
set cells 0
set flops 0
set gates 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr flops
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set die [$block getDieArea]
puts $out [format "outline_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "cells %d" $cells]
puts $out [format "flops %d" $flops]
puts $out [format "clock_gates %d" $gates]
puts $out [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "tap_area_um2 %.1f" $tap_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# timing
puts $out [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "setup_worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $out [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]]
puts $out [format "setup_failing_endpoints %d" [sta::endpoint_violation_count max]]
close $out

report_checks -path_delay max -group_path_count 20 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT_FILE)
