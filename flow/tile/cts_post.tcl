# Stage tile: after the clock tree

source [file join [file dirname [info script]] .. common memory_clocks.tcl]

memory_clocks_attach $::memory_clock_pins [dict create clk clk]

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
