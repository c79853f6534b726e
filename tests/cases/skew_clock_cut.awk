# Clock check fault: the clock pin of register r1_valid is left unconnected in a copy of the netlist.
/r1_valid\$_SDFF_PP0_ / { found = 1 }
found && /\.CLK\(/ && !done {
  sub(/\.CLK\([^)]*\)/, ".CLK()")
  done = 1
}
{ print }
