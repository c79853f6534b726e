# Floorplan and scan targets of one placed level; flow/top/top.mk gives the CHECK_* variables

# targets
set targets {
  aspect {1.5 1.7}
  channel_max 12.0
  keepout_size 40.0
  keepout_clearance 10.0
  context_pin_clearance 30.0
  utilization {base 44.0 final 47.0}
  utilization_band 3.0
  chains {tile 8 top 9}
  top_layer {tile M6 top M7}
  memory_reach 60.0
}
set tolerance 0.05

set level $::env(CHECK_LEVEL)
set rev base
if {[info exists ::env(CHECK_REV)]} {
  set rev $::env(CHECK_REV)
}
if {$level ni {top tile}} {
  puts "FAIL setup: CHECK_LEVEL must be top or tile, not $level"
  exit 1
}

# Any error in reading or checking counts as a miss, so that a check that can't run fails.
set misses 0

proc pass {name text} {
  puts "PASS $name: $text"
}

proc fail {name text} {
  incr ::misses
  puts "FAIL $name: $text"
}

proc expect {name ok text} {
  if {$ok} {
    pass $name $text
  } else {
    fail $name $text
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# gap between two boxes, 0 where they touch or overlap
proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0.0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0.0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {hypot($dx, $dy)}]
}

proc fmt {box} {
  return "([join [lmap value $box {format %.2f $value}] {, }])"
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# the side of the die that a port's pin lies on
proc pin_side {bterm} {
  set block [ord::get_db_block]
  lassign [box_um [$block getDieArea]] x1 y1 x2 y2
  set box [box_um [$bterm getBBox]]
  if {[lindex $box 2] <= [lindex $box 0]} {
    return unplaced
  }
  lassign $box px1 py1 px2 py2
  set distances [list left [expr {$px1 - $x1}] right [expr {$x2 - $px2}] \
                      bottom [expr {$py1 - $y1}] top [expr {$y2 - $py2}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {[dict get $distances $side] > 0.5} {
    return inside
  }
  return $side
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc check_sides {name patterns side} {
  set ports [ports_matching $patterns]
  if {![llength $ports]} {
    fail pins "$name: no port matches $patterns"
    return
  }
  set wrong {}
  foreach bterm $ports {
    set found [pin_side $bterm]
    if {$found ne $side} {
      lappend wrong "[$bterm getName] ($found)"
    }
  }
  expect pins [expr {![llength $wrong]}] \
    "$name: [llength $ports] pins, [expr {[llength $ports] - [llength $wrong]}] on the $side edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# the edge of an instance that its signal pins face
proc pin_facing {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set sides {left 0 right 0 bottom 0 top 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    set distances [list left [expr {$px1 - $x1}] right [expr {$x2 - $px2}] \
                        bottom [expr {$py1 - $y1}] top [expr {$y2 - $py2}]]
    dict incr sides [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $sides]
  if {[lindex $ranked 3] != 0} {
    return mixed
  }
  return [lindex $ranked 0]
}

proc centre {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# scan chains
# A chain is followed from its scan_in port through the scan flops' SI pins (and any buffers or
# inverters between them), through a hardened block from its scan_in[k] to its scan_out[k], to
# a scan_out port.
proc scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc single_stage {master} {
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next stop of a chain on a net: {flop INST}, {block INST INDEX}, {port NAME} or {}.
proc scan_next {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $master] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      return [list block $inst $index]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[single_stage [$inst getMaster]]} {
      set next [scan_next [output_net $inst] [expr {$depth + 1}]]
      if {[llength $next]} {
        return $next
      }
    }
  }
  return {}
}

# {end flops blocks}: where the chain from a scan_in port ends, and what it passed
proc trace_chain {bterm} {
  set net [$bterm getNet]
  set flops 0
  set blocks {}
  set seen {}
  while {1} {
    set next [scan_next $net 0]
    switch [lindex $next 0] {
      flop {
        set inst [lindex $next 1]
        if {[dict exists $seen [$inst getName]]} {
          return [list loop $flops $blocks]
        }
        dict set seen [$inst getName] 1
        incr flops
        set net [output_net $inst]
      }
      block {
        lassign $next kind inst index
        lappend blocks [$inst getName]
        set out [$inst findITerm "scan_out\[$index\]"]
        if {$out eq "NULL" || [llength $blocks] > 16} {
          return [list open $flops $blocks]
        }
        set net [$out getNet]
      }
      port {
        return [list [lindex $next 1] $flops $blocks]
      }
      default {
        return [list open $flops $blocks]
      }
    }
  }
}

proc check_chains {expected through_blocks} {
  set chains 0
  foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [ports_matching {scan_in*}]] {
    set name [$bterm getName]
    regexp {\[(\d+)\]} $name -> index
    lassign [trace_chain $bterm] end flops blocks
    set ok [expr {$end eq "scan_out\[$index\]" && $flops > 0}]
    if {$ok && $through_blocks && $index < 8} {
      set ok [expr {[llength $blocks] == 4}]
    }
    if {$ok} {
      incr chains
    }
    puts "  chain $name: ends at $end, $flops flops of this level, through [llength $blocks] tiles"
  }
  expect scan [expr {$chains == $expected}] "$chains complete chains, $expected needed"
}

# the flow's routing layer limit
proc check_settings {file expected} {
  if {![file readable $file]} {
    fail layers "cannot read the flow settings $file"
    return
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer]} {
    fail layers "$file sets no MAX_ROUTING_LAYER"
    return
  }
  expect layers [expr {$layer eq $expected}] "$file routes signals up to $layer, $expected allowed"
}

# highest routing level that signal pins and wires use
proc check_signal_layers {expected} {
  set block [ord::get_db_block]
  set limit [[[[ord::get_db] getTech] findLayer $expected] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer} [wire_layers $wire] {
      if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $limit} {
        lappend high [$net getName]
        break
      }
    }
  }
  expect layers [expr {![llength $high]}] \
    "signal pins and wires up to $expected[expr {[llength $high] ? ", above it: [lrange $high 0 4]" : ""}]"
}

# {layer box ..} of a routed net's segments and vias
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        # The shape of a via gives its outline alone, so the outline stands for both metal layers.
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        lappend shapes [[$via getBottomLayer] getName] $box [[$via getTopLayer] getName] $box
      } else {
        lappend shapes [[$shape getTechLayer] getName] \
          [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
  }
  return $shapes
}

proc wire_layers {wire} {
  set layers {}
  foreach {layer box} [wire_shapes $wire] {
    dict set layers $layer 1
  }
  return [dict keys $layers]
}

# read
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  puts "FAIL setup: cannot read the design: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_width die_height
puts "[$block getName] from $::env(CHECK_DEF): die $die_width x $die_height um"

if {[catch {

if {$level eq "top"} {

  # outline
  set ratio [expr {$die_width / $die_height}]
  lassign [dict get $targets aspect] low high
  expect outline [expr {$ratio >= $low && $ratio <= $high}] \
    [format "rectangle %.1f x %.1f um, %.2f:1" $die_width $die_height $ratio]

  # tiles: 0 and 1 in the north row in R0, 2 and 3 in the south row in R180, in name order
  set tiles [instances_of ppe_tile]
  if {[llength $tiles] != 4} {
    fail tiles "[llength $tiles] ppe_tile instances, 4 needed"
  } else {
    set boxes [lmap inst $tiles {box_um [$inst getBBox]}]
    set orients [lmap inst $tiles {$inst getOrient}]
    expect tiles [expr {$orients eq {R0 R0 R180 R180}}] \
      "orientations [join $orients {, }] for [join [lmap inst $tiles {$inst getName}] {, }]"
    lassign $boxes t0 t1 t2 t3
    set fold [expr {[lindex $t0 0] < [lindex $t1 0] && [lindex $t3 0] < [lindex $t2 0] &&
                    [lindex $t0 1] > [lindex $t3 1] && [lindex $t1 1] > [lindex $t2 1] &&
                    abs([lindex $t0 0] - [lindex $t3 0]) < $tolerance * 10 &&
                    abs([lindex $t1 0] - [lindex $t2 0]) < $tolerance * 10 &&
                    abs([lindex $t0 1] - [lindex $t1 1]) < $tolerance * 10 &&
                    abs([lindex $t3 1] - [lindex $t2 1]) < $tolerance * 10}]
    expect tiles $fold "U fold: tile 0 north-west, 1 north-east, 2 south-east, 3 south-west"

    # channels
    set channel_max [dict get $targets channel_max]
    foreach {name low high axis} [list \
        "column channel, north row" $t0 $t1 x "column channel, south row" $t3 $t2 x \
        "row channel, west column" $t3 $t0 y "row channel, east column" $t2 $t1 y] {
      if {$axis eq "x"} {
        set width [expr {[lindex $high 0] - [lindex $low 2]}]
      } else {
        set width [expr {[lindex $high 1] - [lindex $low 3]}]
      }
      expect channels [expr {$width > 0 && $width <= $channel_max + $tolerance}] \
        [format "%s %.3f um, at most %.1f" $name $width $channel_max]
    }
  }

  # keep-out
  set size [dict get $targets keepout_size]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    lassign $box x1 y1 x2 y2
    if {![$blockage isSoft] && abs($x2 - $x1 - $size) < $tolerance && abs($y2 - $y1 - $size) < $tolerance} {
      set keepout $box
    }
  }
  if {![llength $keepout]} {
    fail keepout "no $size x $size um placement blockage"
  } else {
    lassign [centre $keepout] keepout_x keepout_y
    set want_x [expr {$die_width / 3.0}]
    set want_y [expr {$die_height / 2.0}]
    expect keepout [expr {hypot($keepout_x - $want_x, $keepout_y - $want_y) < $tolerance * 2}] \
      [format "placement blockage %s centred at (%.2f, %.2f), (W/3, H/2) is (%.2f, %.2f)" \
         [fmt $keepout] $keepout_x $keepout_y $want_x $want_y]

    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} continue
        lassign [box_um $box] x1 y1 x2 y2
        lassign $keepout k1 l1 k2 l2
        if {$x1 <= $k1 + $tolerance && $y1 <= $l1 + $tolerance && $x2 >= $k2 - $tolerance && $y2 >= $l2 - $tolerance} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend missing $layer
      }
    }
    # The flow's last stage takes the routing blockages out, so a routed layout is held to the
    # wires inside the keep-out alone, below.
    if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
      puts "NOTE keepout: routing blockages not judged after routing, which removes them; wires are"
    } else {
      expect keepout [expr {![llength $missing]}] \
        "routing blockages over it on M1 to M7[expr {[llength $missing] ? ", missing on $missing" : ""}]"
    }

    if {[llength $tiles] == 4} {
      set nearest [tcl::mathfunc::min {*}[lmap box $boxes {gap $keepout $box}]]
      set clearance [dict get $targets keepout_clearance]
      expect keepout [expr {$nearest >= $clearance - $tolerance}] \
        [format "%.2f um from the nearest tile, at least %.1f" $nearest $clearance]
    }

    # emptiness
    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend inside [$inst getName]
      }
    }
    foreach row [$block getRows] {
      if {[overlaps [box_um [$row getBBox]] $keepout]} {
        lappend inside "row [$row getName]"
      }
    }
    expect keepout [expr {![llength $inside]}] \
      "no cell or row inside[expr {[llength $inside] ? ", found [llength $inside]: [lrange $inside 0 4]" : ""}]"

    set low_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
    set shapes {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ni $low_layers} continue
          } elseif {[[$box getTechLayer] getName] ni $low_layers} {
            continue
          }
          if {[overlaps [box_um $box] $keepout]} {
            lappend shapes "[$net getName] supply"
          }
        }
      }
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      # Every routed net is decoded whole (about 40 s for the routed top). This OpenROAD returns a
      # wire's bounds as an optional box that Tcl cannot open, and asking for it took about 50 ms
      # a net, so that the scan of the routed top ran for over an hour.
      foreach {layer box} [wire_shapes $wire] {
        if {$layer in $low_layers && [overlaps $box $keepout]} {
          lappend shapes [$net getName]
          break
        }
      }
    }
    expect keepout [expr {![llength $shapes]}] \
      "no wire on M1 to M7 inside[expr {[llength $shapes] ? ", found [llength $shapes]: [lrange $shapes 0 4]" : ""}]"
  }

  # pins by interface
  check_sides descriptors {desc_*} left
  check_sides verdicts {vout_*} right
  check_sides "register port" {csr_*} top
  check_sides "core clock and reset" {clk rst_n} top
  check_sides test {scan_*} bottom
  set clock [$block findBTerm clk]
  if {[llength $tiles] == 4 && $clock ne "NULL"} {
    lassign [centre [box_um [$clock getBBox]]] clock_x
    expect pins [expr {$clock_x > [lindex $t0 2] && $clock_x < [lindex $t1 0]}] \
      [format "clk at x %.2f, over the column channel %.2f to %.2f" $clock_x [lindex $t0 2] [lindex $t1 0]]
  }

  # recirculation memories: pins facing east, beside tile 3's exit
  set memories [instances_of fakeregfile_64x64]
  expect memories [expr {[llength $memories] == 12}] "[llength $memories] fakeregfile_64x64, 12 needed"
  set wrong {}
  foreach inst $memories {
    set facing [pin_facing $inst]
    set box [box_um [$inst getBBox]]
    set placed [expr {[$inst isPlaced] && $facing eq "right"}]
    if {[llength $tiles] == 4} {
      set reach [expr {[lindex $t3 0] - [lindex $box 2]}]
      set placed [expr {$placed && $reach >= 0 && $reach <= [dict get $targets memory_reach] &&
                        [lindex $box 1] >= [lindex $t3 1] - $tolerance && [lindex $box 3] <= [lindex $t3 3] + $tolerance}]
    }
    if {!$placed} {
      lappend wrong "[$inst getName] [$inst getOrient] pins $facing [fmt $box]"
    }
  }
  expect memories [expr {![llength $wrong]}] \
    "pins facing east within [dict get $targets memory_reach] um west of tile 3's exit[expr {[llength $wrong] ? ", not: [lrange $wrong 0 2]" : ""}]"

  # utilization, for the record only
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
  puts [format "NOTE utilization: %.1f%% of the core (tiles included), no target at this level" \
    [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]

} else {

  # utilization at the revision's target
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
  set utilization [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
  set goal [dict get $targets utilization $rev]
  set band [dict get $targets utilization_band]
  # The target holds at detailed placement. The clock tree and hold repair add cells later, so a
  # routed layout's figure is recorded only.
  if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
    puts [format "NOTE utilization: %.1f%% of the core after routing (cells, taps and memories); the %s target %.0f applies at placement" \
      $utilization $rev $goal]
  } else {
    expect utilization [expr {abs($utilization - $goal) <= $band}] \
      [format "%.1f%% of the core (cells, taps and memories), %s target %.0f +- %.0f" $utilization $rev $goal $band]
  }

  # pins: context on the side edges clear of the channel end, clock, reset and scan at mid-south
  check_sides "context in" {in_*} left
  check_sides "context out" {out_*} right
  check_sides "clock, reset and scan" {clk rst_n scan_*} bottom
  set near {}
  foreach bterm [ports_matching {in_* out_*}] {
    if {[lindex [box_um [$bterm getBBox]] 1] < [dict get $targets context_pin_clearance]} {
      lappend near [$bterm getName]
    }
  }
  expect pins [expr {![llength $near]}] \
    "context pins at least [dict get $targets context_pin_clearance] um above the south edge[expr {[llength $near] ? ", not: [lrange $near 0 4]" : ""}]"
  set clock [$block findBTerm clk]
  if {$clock ne "NULL"} {
    lassign [centre [box_um [$clock getBBox]]] clock_x
    expect pins [expr {abs($clock_x - $die_width / 2.0) < 10.0}] \
      [format "clk at x %.2f, mid-south is %.2f" $clock_x [expr {$die_width / 2.0}]]
  }

  # map memories: two columns with their pins facing the spine between them
  set memories [instances_of fakeregfile_128x64]
  if {[llength $memories] != 8} {
    fail memories "[llength $memories] fakeregfile_128x64, 8 needed"
  } else {
    set middle [expr {[tcl::mathop::+ {*}[lmap inst $memories {lindex [centre [box_um [$inst getBBox]]] 0}]] / 8.0}]
    set wrong {}
    foreach inst $memories {
      lassign [centre [box_um [$inst getBBox]]] x
      set want [expr {$x < $middle ? "right" : "left"}]
      set facing [pin_facing $inst]
      if {$facing ne $want} {
        lappend wrong "[$inst getName] $facing"
      }
    }
    expect memories [expr {![llength $wrong]}] \
      "west column pins facing east, east column facing west[expr {[llength $wrong] ? ", not: [lrange $wrong 0 3]" : ""}]"
  }
  set microcode [instances_of fakeram7_64x256]
  if {[llength $microcode] != 1} {
    fail memories "[llength $microcode] fakeram7_64x256, 1 needed"
  } else {
    set inst [lindex $microcode 0]
    lassign [centre [box_um [$inst getBBox]]] x y
    set facing [pin_facing $inst]
    set toward [dict get {left {-1 0} right {1 0} bottom {0 -1} top {0 1} mixed {0 0}} $facing]
    set dot [expr {[lindex $toward 0] * ($die_width / 2.0 - $x) + [lindex $toward 1] * ($die_height / 2.0 - $y)}]
    expect memories [expr {$dot > 0}] "microcode memory pins facing $facing, towards the tile's centre"
  }
}

# scan chains
check_chains [dict get $targets chains $level] [expr {$level eq "top"}]

# routing layers: the flow's limit, and what the design uses
set top_layer [dict get $targets top_layer $level]
check_settings $::env(CHECK_SETTINGS) $top_layer
check_signal_layers $top_layer
if {$level eq "tile"} {
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M6] getRoutingLevel]} {
          lappend high [[$box getTechLayer] getName]
        }
      }
    }
  }
  expect layers [expr {![llength $high]}] "supply grid up to M6[expr {[llength $high] ? ", found [lsort -unique $high]" : ""}]"
}

} message]} {
  fail setup "the check stopped: $message"
}

if {$misses} {
  puts "floorplan check of $level: $misses misses"
  exit 1
}
puts "floorplan check of $level: all targets met"
exit 0
