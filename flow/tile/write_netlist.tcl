# Writes a saved stage as DEF and netlists, with STAGE_ODB, STAGE_DEF and STAGE_NETLIST set
# STAGE_NETLIST is the whole netlist; the copy beside it (.noscan.v) lacks the scan outputs, for the equivalence
# check against the RTL, whose scan_out is tied low.

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog [file rootname $::env(STAGE_NETLIST)].noscan.v
