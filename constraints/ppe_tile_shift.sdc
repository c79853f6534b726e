# Stage tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

set period 10000

# shift clock on the core clock pin
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# test mode
# Shift holds scan_en high for the whole mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# scan chains, from and to the neighbouring segments of the same chain
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, quiet during shift but still driven by registers
set_input_delay {*}$outside -max 3000 [get_ports {rst_n in_valid in_ctx[*] in_meta[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n in_valid in_ctx[*] in_meta[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {out_valid out_ctx[*] out_meta[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_ctx[*] out_meta[*]}]
