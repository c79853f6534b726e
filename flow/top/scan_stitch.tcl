# Top scan chains, by location after a first global placement
# Chain k (0 to 7) runs from scan_in[k] through the core clock's segment k into tile 0's chain k,
# which the RTL already carries through the four tiles to scan_out[k]. Chain 8 holds the
# register port's flops.

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The clock port that a flop's clock comes from, back through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# One serpentine through columns of equal width from west to east, north through one column and
# south through the next, cut into chains of equal count. Stripes of equal count instead grew
# wide where flops are few, and their chains then zigzagged across the channels (a trial with the
# verdict output array fixed in the east column: some 700 scan wires crossing one point of the
# strip below the tiles at global routing).
set ::scan_column_width 10.0
proc serpentine {flops count} {
  set width [expr {round($::scan_column_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 0] / $width}] $flop
  }
  set order {}
  set north 1
  foreach column [lsort -integer [dict keys $columns]] {
    if {$north} {
      lappend order {*}[lsort -integer -index 1 [dict get $columns $column]]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 [dict get $columns $column]]
    }
    set north [expr {!$north}]
  }
  set total [llength $order]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  }
  return $chains
}

proc stitch {previous order} {
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  return $previous
}

# flops by clock
set core_flops {}
set register_flops {}
set other {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set entry [concat [centre $inst] [list $inst]]
  switch [clock_port $inst] {
    clk { lappend core_flops $entry }
    csr_clk { lappend register_flops $entry }
    default { lappend other [$inst getName] }
  }
}
if {[llength $other]} {
  utl::error FLW 941 "[llength $other] scan flops on no known clock, such as [lrange $other 0 2]"
}

# chains 0 to 7: segment k between scan_in[k] and tile 0
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ppe_tile"} {
    dict set tiles [$inst getName] $inst
  }
}
set tile0 [dict get $tiles [lindex [lsort -dictionary [dict keys $tiles]] 0]]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach order [serpentine $core_flops 8] {
  set tile_input [$tile0 findITerm "scan_in\[$chain\]"]
  set port [port_net "scan_in\[$chain\]"]
  $tile_input disconnect
  set last [stitch $port $order]
  $tile_input connect $last
  foreach flop $order {
    puts $chain_file "$chain [[lindex $flop 2] getName]"
  }
  incr chain
}

# chain 8: the register port's flops, from scan_in[8] to scan_out[8]
set order [lindex [serpentine $register_flops 1] 0]
set last [stitch [port_net "scan_in\[8\]"] $order]
foreach flop $order {
  puts $chain_file "8 [[lindex $flop 2] getName]"
}
close $chain_file

# The RTL ties scan_out[8] low; the port now takes the chain's last QN, and the tie cell goes.
set port [$block findBTerm "scan_out\[8\]"]
set tied [$port getNet]
$port disconnect
$port connect $last
if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
  set tie [[lindex [$tied getITerms] 0] getInst]
  odb::dbNet_destroy $tied
  odb::dbInst_destroy $tie
}

utl::info FLW 940 "scan chains: [llength $core_flops] core flops in chains 0 to 7, [llength $register_flops] register port flops in chain 8"
