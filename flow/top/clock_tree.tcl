# Top clock before the tree: the tiles and memories come off the clock port
# The tree builder builds the register trees of both clocks from their ports, with clock gates
# balanced against the rest. The tiles get a designed H-tree after it (clock_tree_post.tcl).

source [file join [file dirname [info script]] .. common memory_clocks.tcl]

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::memory_clock_pins [memory_clocks_detach]

set ::tile_clock_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ppe_tile"} {
    lappend ::tile_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::tile_clock_pins] != 4} {
  error "expected four tile clock pins on clk, found [llength $::tile_clock_pins]"
}
