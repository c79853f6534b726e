# Timing view of one routed level at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]

read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)

# The chip derates the view's arcs as it derates its own cells, so the block's own derates are
# taken off here rather than counted twice.
unset_timing_derate

# clock trees built
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) -cell_name $design $::env(HANDOFF_LIB)
