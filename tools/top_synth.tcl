# gatesyn script: the top level at the slow corner, with the tiles as black boxes
# gatesyn tools/top_synth.tcl FILE_LIST SDC OUT_DIR [TILE_LIB]

lassign $argv file_list sdc out_dir tile_lib
file mkdir $out_dir

set threads 4
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# libraries
# LVT first, so it gives the units and is the base flavour, as in the tile.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# The tile's slow view, where one has been written, times the paths into and out of the tiles.
# Without it gatesyn guesses the tile's port times.
if {$tile_lib ne "" && [file exists $tile_lib]} {
  read_liberty $tile_lib
}

# cells kept out, as in the tile
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# sources, one path a line from the repository root
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top ppe -blackbox ppe_tile -ignore_assertions {*}$sources

# registers kept by name and polarity, for the register and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# The verdict output register and its per-lane copies of the read select and valids load under
# vout_ready, which arrives late in the cycle, so they keep plain enables. A gate's enable would
# have to settle before the clock edge reaches the gate.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 \
  -except {u_vout_fifo.out_* u_vout_fifo.read_select* u_vout_fifo.in_valid_lane*}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

write_netlist $out_dir/ppe.v
write_register_record $out_dir/synth_registers.tsv
