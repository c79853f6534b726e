# Stage tile: scan chains and the scan_en tree, by location after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first placement
# The pins are fixed, so the flow skips its own placement here; a plain one gives the places to stitch by.
global_placement -skip_io -density $::env(PLACE_DENSITY)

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

# chains
# The scan flops are cut into eight stripes of equal count from west to east, chain 0 in the west. Each chain
# runs north through the west half of its stripe and back south through the east half, so that it starts and
# ends near the south edge, where the scan pins are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [centre $inst] [list $inst]]
  }
}
set flops [lsort -integer -index 0 $flops]
set chains 8
set total [llength $flops]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]

  set previous [port_net scan_in\[$chain\]]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $chain_file "$chain [$inst getName]"
  }

  # The RTL ties scan_out low; the port now takes the chain's last QN, and the tie cell goes.
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $tie
  }
}
close $chain_file
utl::info FLW 930 "scan chains: $chains chains over $total flops, [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] each"

# scan_en tree
# scan_en is held by case analysis in both modes, so timing repair leaves its net alone: it gets a tree here,
# built bottom-up by halving the loads by location. Its cells are dont_touch, so that placement keeps them.
proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_by_place [lrange $sorted $half end] $limit]
}

set db [ord::get_db]
set root [port_net scan_en]
set loads {}
foreach iterm [$root getITerms] {
  lappend loads [concat [centre [$iterm getInst]] [list $iterm]]
}

set level 0
set buffers 0
set tree {}
set fanout 24
set master [$db findMaster BUFx4_ASAP7_75t_L]
while {[llength $loads] > 8} {
  set next {}
  set index 0
  foreach group [split_by_place $loads $fanout] {
    set net [odb::dbNet_create $block scan_en_net_${level}_$index]
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$index]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree $buffer $net
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $next
  set fanout 8
  set master [$db findMaster BUFx6f_ASAP7_75t_L]
  incr level
}
foreach load $loads {
  [lindex $load 2] connect $root
}
foreach object $tree {
  $object setDoNotTouch 1
}
utl::info FLW 931 "scan_en tree: $buffers buffers on $level levels"
