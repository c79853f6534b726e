# Stage tile: before the clock tree

source [file join [file dirname [info script]] .. common memory_clocks.tcl]

# clock wires on M5
set_wire_rc -clock -layer M5

set ::memory_clock_pins [memory_clocks_detach]
