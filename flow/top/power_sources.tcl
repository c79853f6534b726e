# Supply feed points for sign-off's IR-drop check: the chip's bumps on the top's M9 straps

set pitch 50.0
set pad 16.0
set points_along {-6.0 -2.0 2.0 6.0}

# Each rail's bumps stand on a 50 um grid, the two grids offset by half a pitch along y, so that
# both rails share the bump columns. The columns stand at x = 21 + 50k um, 7.4 um outside each tile
# column's centre line (278.4 and 413.6 um), where each tile's current is drawn. With the grids
# offset along x as well, the VSS columns stood 21.6 and 28.4 um from the west tiles' centre line,
# and M8 carried the tiles' current across that distance (2.47% of drop at sign-off).
set first_bump {VDD {21.0 25.0} VSS {21.0 50.0}}

read_db $::env(DB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $um}]
set die_height [expr {[$die yMax] / $um}]

proc straps_on {net_name layer_name} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend straps [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
                           [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
    }
  }
  return $straps
}

set out [open $::env(OUT) w]
puts $out "# Written by flow/top/power_sources.tcl (make top-power-sources) from the placed top's M9 straps"
puts $out "\[power\]"
set half [expr {$pad / 2.0}]
foreach net {VDD VSS} {
  set straps [straps_on $net M9]
  if {![llength $straps]} {
    error "no M9 straps on $net"
  }
  lassign [dict get $first_bump $net] x0 y0
  set points {}
  set bumps 0
  for {set bump_x $x0} {$bump_x + $half <= $die_width} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $y0} {$bump_y + $half <= $die_height} {set bump_y [expr {$bump_y + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2.0}]
        if {abs($x - $bump_x) > $half} continue
        foreach offset $points_along {
          set y [expr {$bump_y + $offset}]
          if {$y < $y1 || $y > $y2} continue
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          set fed 1
        }
      }
      if {!$fed} {
        error "bump of $net at ($bump_x, $bump_y) has no M9 strap under its pad"
      }
      incr bumps
    }
  }
  puts $out "# $net: $bumps bumps, [llength $points] points"
  puts $out "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $out
