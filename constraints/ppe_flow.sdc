# Top level, for the layout flow: functional mode with scan_en free

# The flow copies this file into its own folder, so the functional SDC is named by the flow.
source $::env(FUNC_SDC_FILE)

# The flow repairs hold on the shift paths too, so the scan multiplexers are left free. The scan
# enable only changes under the 10 ns shift clock, so its setup counts over 11 core periods
# (9.24 ns) and its hold at the launching edge.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 11 -setup -from [get_ports scan_en]
set_multicycle_path 10 -hold -from [get_ports scan_en]

# The same for the scan enable's crossing bound into the register port's flops.
set_max_delay 9240 -from [get_ports scan_en]
