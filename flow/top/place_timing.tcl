# Placed timing of the top at the slow corner, ideal clocks, wires estimated from placement

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Paths into and out of a tile rest on its view, which holds only the tile's own side of them, so
# the top's own register-to-register paths are reported apart.
set own [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
set own_path [lindex [find_timing_paths -path_delay max -sort_by_slack -from $own -to $own] 0]

set report [open $::env(REPORT) w]
puts $report "summary"
puts $report [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "setup wns between the top's own registers %.1f ps" [sta::time_sta_ui [$own_path slack]]]
puts $report [format "setup endpoints failing %d" [sta::endpoint_violation_count max]]
close $report

# worst paths by group, among the top's registers, and across the tiles' edges
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
  report_checks -path_delay min -group_path_count 3
  report_checks -path_delay max -from $own -to $own -group_path_count 5 -fields {fanout cap slew}
  foreach tile [get_cells -filter "ref_name == ppe_tile" *] {
    report_checks -path_delay max -through [get_pins -of_objects $tile -filter "direction == input"]
    report_checks -path_delay max -through [get_pins -of_objects $tile -filter "direction == output"]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $::env(REPORT) a]
puts $report $paths
close $report
