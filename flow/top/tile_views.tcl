# Tile abstract and timing view for the top, one corner a session

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# libraries
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# placed tile
set tile_db $::env(TILE_DB)
if {[file extension $tile_db] eq ".def"} {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $tile_db
} else {
  read_db $tile_db
}
set block [ord::get_db_block]

# Read with the driving-cell lines taken out. A driving cell on the clock port is otherwise
# counted into every arc of the view (25 ps), which hides hold at the top.
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The top derates the view's arcs by 10%, so the view is written without the tile's own derates,
# which would otherwise count twice.
unset_timing_derate

# parasitics
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}

# Before the tree the clock port's net reaches every flop, and an ideal clock is the right
# model. Once a tree is built, the port drives only its root buffers.
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_loads < 64} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# views
write_timing_model -library_name ppe_tile_$corner -cell_name ppe_tile $out_dir/ppe_tile_$corner.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ppe_tile.lef
}
