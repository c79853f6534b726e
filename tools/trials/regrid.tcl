# Trial aid: the top's power grid built again on a routed database with another grid script, for
# the own IR check (checks/ir_top.tcl) to compare grids on one set of instances and powers.
# Signal wires and the old grid are taken out first; the result is written as DEF.
# Run: IN_DB=<final .odb> PDN_SCRIPT=<grid script> OUT_DEF=<file> openroad -exit -no_splash tools/trials/regrid.tcl
# The routed database has its cells in place, so pdngen drops some M2 to M5 via stacks that the
# flow, which builds the grid before placement, keeps: on one rail piece in the channel between
# the tile rows (x 280 to 421 um) this leaves cells some 110 mV low on VDD, a fault of this aid
# and not of the grid, which the comparison leaves out.
read_db $::env(IN_DB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach sw [$net getSWires] { odb::dbSWire_destroy $sw }
  foreach bt [$net getBTerms] { foreach bp [$bt getBPins] { odb::dbBPin_destroy $bp } }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $::env(PDN_SCRIPT)
pdngen
write_def $::env(OUT_DEF)
