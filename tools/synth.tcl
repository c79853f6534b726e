# gatesyn script: one level at the slow corner
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [RESETS]

lassign $argv top file_list sdc out_dir resets
file mkdir $out_dir

set threads 4
if {[info exists ::env(NUM_CORES)]} {
  set threads $::env(NUM_CORES)
}
set_thread_count $threads

# libraries
# LVT comes first, so it gives the units and is the base flavour; flops and clock gates are LVT only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# cells kept out
# Small cells are barred as in the platform, to ease routing. Scan flops come later by the flop swap, which
# has a twin only for DFFHQN, so the Q-output, falling-edge and asynchronous flops are barred with latches,
# and so are the ICG variants with a second clock input.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*DC*}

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
read_rtl -top $top -ignore_assertions {*}$sources

# registers
# The register policy keeps every register of the RTL under its own name, at its own polarity, so that the
# sign-off register check and the equivalence check can pair them.
if {$resets ne ""} {
  set_reset_inputs $resets
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# The kit's ICG, whichever size drives its registers for least area, 8 to 32 registers a gate so that the clock
# tree has a few hundred gated branches rather than a thousand. gatesyn ties the gate's test enable low; the flop
# swap moves it to scan_en.
set_clock_gating -min_bits 8 -max_bits 32

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
write_hints $out_dir/hints
