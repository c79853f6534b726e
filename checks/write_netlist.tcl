# Writes the netlist of a layout database, with DB and NETLIST set
read_db $::env(DB)
write_verilog $::env(NETLIST)
