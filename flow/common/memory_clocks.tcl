# Memory clock pins off the root before the tree, and onto the register tree after it
# The tree builder would put the memories on a tree of their own, clocked well ahead of the
# registers. Both levels take their memories off the clock ports' nets and hang each one on the
# register tree, beside the nearest leaf.

proc memory_clocks_detach {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "ppe_tile"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set on_port 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} { set on_port 1 }
      }
      if {!$on_port} continue
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "memory clock pins taken off the clock ports: [llength $detached]"
  return $detached
}

# A leaf is ungated when its driver reaches the root through buffers and inverters alone.
proc memory_clocks_ungated {net roots} {
  while {[$net getName] ni $roots} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} { return 0 }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 1
}

# roots: per clock port net, the nets that count as the root of its register tree
proc memory_clocks_attach {detached roots} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getFirstOutput] eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }

  # Each memory gets a buffer of its own beside its clock pins, a sibling of the nearest ungated leaf
  # driver, so that its clock arrives with that leaf's registers and the leaf's slew is untouched.
  set by_inst {}
  foreach entry $detached {
    lassign $entry inst_name pin_name port_net
    dict lappend by_inst $inst_name [list $pin_name $port_net]
  }
  dict for {inst_name pins} $by_inst {
    set inst [$block findInst $inst_name]
    set iterms [lmap pin $pins { $inst findITerm [lindex $pin 0] }]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set port_net [lindex $pins 0 1]
    set best ""
    set best_distance 1e18
    foreach net $leaves {
      if {![memory_clocks_ungated $net [dict get $roots $port_net]]} continue
      lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no ungated leaf net for $inst_name" }
    set leaf_driver [[$best getFirstOutput] getInst]
    set leaf_input ""
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal]} { set leaf_input [$iterm getNet] }
    }
    set name [string map {. _ [ _ ] _ \\ {}} $inst_name]_clock
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $leaf_input }
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm $iterms { $iterm connect $net }
    puts [format "memory clock %s on %s_buffer beside %s, %.1f um away" $inst_name $name [$leaf_driver getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
