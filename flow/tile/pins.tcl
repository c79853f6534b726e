# Stage tile: pins
# Context pins run down the west (in_*) and east (out_*) edges in the same order at the same heights, so that
# neighbouring tiles join straight across the channel. Clock, reset and scan pins sit at the middle of the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# offset and pitch of the pin layers' tracks
set tracks {}
foreach {layer_name direction} {M4 horizontal M5 vertical M6 horizontal} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "horizontal"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  dict set tracks $layer_name [list [expr {($origin % $step) / double($dbu)}] [expr {$step / double($dbu)}]]
}

# the bands of supply straps that a pin must miss

proc strap_bands {layer_name direction clearance} {
  set bands {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$direction eq "horizontal"} {
          lappend bands [list [expr {[$box yMin] / double($dbu) - $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
        } else {
          lappend bands [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box xMax] / double($dbu) + $clearance}]]
        }
      }
    }
  }
  return $bands
}

proc free_track {grid position bands used} {
  lassign $grid offset pitch
  set index [expr {round(($position - $offset) / $pitch)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set track [expr {$index + $step}]
    set at [expr {$offset + $track * $pitch}]
    if {[dict exists $used $track]} continue
    set clear 1
    foreach band $bands {
      if {$at >= [lindex $band 0] && $at <= [lindex $band 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $track [format %.3f $at]]
    }
  }
  utl::error FLW 911 "no free track near $position"
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# context pins
# From the north end down: valid, meta and context, highest bit first, alternately on M4 and M6, and none in the
# 30 um of the edge nearest the south edge, where the top's keep-out faces the row channel.
set south_clearance 30.0
set north_clearance 1.0
set order {}
foreach group {valid meta ctx} {
  foreach name [ports_matching in_$group*] {
    lappend order [string range $name 3 end]
  }
}
set count [llength $order]
set top [expr {$die_height - $north_clearance}]
set step [expr {($top - $south_clearance) / ($count - 1)}]

set bands [strap_bands M6 horizontal 0.1]
set used {M4 {} M6 {}}
set index 0
foreach name $order {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  set avoid [expr {$layer eq "M6" ? $bands : {}}]
  lassign [free_track [dict get $tracks $layer] [expr {$top - $index * $step}] $avoid [dict get $used $layer]] track y
  dict set used $layer $track 1
  place_pin -pin_name in_$name -layer $layer -location [list 0.2 $y] -pin_size [list 0.4 $width]
  place_pin -pin_name out_$name -layer $layer -location [list [expr {$die_width - 0.2}] $y] -pin_size [list 0.4 $width]
  incr index
}

# clock, reset and scan pins
# clk lies at the middle of the south edge, on M5 between the upright straps, 0.96 um apart.
set south [concat [ports_matching scan_in*] scan_en rst_n clk [lreverse [ports_matching scan_out*]]]
set middle [expr {$die_width / 2.0}]
set first [expr {$middle - [lsearch $south clk] * 0.96}]
set bands [strap_bands M5 vertical 0.1]
set used {}
set index 0
foreach name $south {
  lassign [free_track [dict get $tracks M5] [expr {$first + $index * 0.96}] $bands $used] track x
  dict set used $track 1
  place_pin -pin_name $name -layer M5 -location [list $x 0.2] -pin_size [list 0.024 0.4]
  incr index
}
