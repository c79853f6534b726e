# PPE top level, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds the scan enable high: every scan flop takes its scan input and the clock gates pass
# the clock.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets high while it shifts, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports {rst_n csr_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have typical views only, so their arcs get 10%. At the top only the 64x64 memory is
# present; the other two appear in flat timing. The tile has a view for each corner, and its port
# arcs begin and end at its own registers, so it takes the 5% of the other cells.
foreach master {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival csr_clk]

# chains 0 to 7 and the core ports
set core_inputs [get_ports {desc_valid desc_header[*] desc_len[*] desc_handle[*] vout_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {desc_ready vout_valid vout_header[*] vout_len[*] vout_handle[*] vout_action[*] vout_queue[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# chain 8 and the register port
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] scan_in[8]}]
set_input_delay {*}$register -max 3000 $csr_inputs
set_input_delay {*}$register -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata[*] scan_out[8]}]
set_output_delay {*}$register -max 3000 $csr_outputs
set_output_delay {*}$register -min 0 $csr_outputs

# clock crossings
# The two clocks come from separate tester pins and no chain crosses between them, so the
# functional crossings keep the bound of the functional mode and no hold relation.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay 840 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
