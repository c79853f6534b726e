# PPE top level, functional mode (ps, fF)

# clocks
create_clock -name clk -period 840 [get_ports clk]
create_clock -name csr_clk -period 5000 [get_ports csr_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds the scan enable low. The layout flow reads this file without that line, so
# that it also repairs the hold of the shift paths.
set_case_analysis 0 [get_ports scan_en]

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

# descriptor interface, from the adjacent packet buffer
set desc_inputs [get_ports {desc_valid desc_header[*] desc_len[*] desc_handle[*]}]
set_input_delay {*}$core -max 380 $desc_inputs
set_input_delay {*}$core -min 0 $desc_inputs
set_output_delay {*}$core -max 380 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# verdict interface, to the distant DMA engine
set_input_delay {*}$core -max 420 [get_ports vout_ready]
set_input_delay {*}$core -min 0 [get_ports vout_ready]
set vout_outputs [get_ports {vout_valid vout_header[*] vout_len[*] vout_handle[*] vout_action[*] vout_queue[*]}]
set_output_delay {*}$core -max 420 $vout_outputs
set_output_delay {*}$core -min 0 $vout_outputs

# register port on csr_clk
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register -max 2000 $csr_inputs
set_input_delay {*}$register -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register -max 2000 $csr_outputs
set_output_delay {*}$register -min 0 $csr_outputs

# test ports at half a period
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 420 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 420 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# clock crossings
# clk and csr_clk are asynchronous. The request and acknowledge cross through two-flop
# synchronizers and the payload is held while the request is high, so a crossing only needs its
# wire and logic delay bounded to one core period, and hold between the clocks means nothing.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay 840 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# asynchronous resets
# Both resets assert at any time and are released through a synchronizer of each domain that they
# reach (rst_n also clears the core-ready flag on the csr_clk side and gates desc_ready and
# vout_valid). Their paths are bounded to one core period and have no hold relation to a clock.
set resets [get_ports {rst_n csr_rst_n}]
set_max_delay 840 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
