# Stage tile, final revision: the one-cycle atomic loop (forwarding select, 64-bit operation, rank 7)
# at the slow corner on the routed database, with REPORT_ODB, REPORT_SPEF, REPORT_SDC and REPORT_FILE set

source [file dirname [info script]]/libraries.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(REPORT_FILE) w]

# worst paths from rank 7's value back into it
set loop_regs [get_cells -quiet {u_map.rank7_value*}]
if {[llength $loop_regs] == 0} {
  puts "FAIL atomic loop: no u_map.rank7_value registers in $::env(REPORT_ODB)"
  exit 1
}
set paths [find_timing_paths -from $loop_regs -to $loop_regs -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL atomic loop: no timed path from rank 7's value to itself"
  exit 1
}
set path [lindex $paths 0]
puts $out [format "loop_slack_ps %.1f (time unit of the libraries)" [get_property $path slack]]
puts $out [format "loop_endpoints %d" [llength $loop_regs]]

# where the loop's cells sit, against the value memories
set cells {}
foreach point [get_property $path points] {
  set pin_name [get_full_name [get_property $point pin]]
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst ne "NULL"} {
    dict set cells [$inst getName] $inst
  }
}
set x1 1e9; set y1 1e9; set x2 -1e9; set y2 -1e9
dict for {name inst} $cells {
  lassign [$inst getLocation] x y
  set x1 [expr {min($x1, $x / $dbu)}]; set y1 [expr {min($y1, $y / $dbu)}]
  set x2 [expr {max($x2, $x / $dbu)}]; set y2 [expr {max($y2, $y / $dbu)}]
}
puts $out [format "loop_cells %d in x %.1f to %.1f um, y %.1f to %.1f um" [dict size $cells] $x1 $x2 $y1 $y2]
foreach inst [$block getInsts] {
  if {![string match {u_map.u_value_way*} [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "memory %s x %.1f to %.1f um, y %.1f to %.1f um" [$inst getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts $out ""
close $out
report_checks -from $loop_regs -to $loop_regs -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
