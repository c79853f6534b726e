# Abstract of one routed level

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# keep-out
# The abstract covers each used layer over the whole outline. A box that the layout obstructs on
# every layer from M1 to M7 is the chip's keep-out, where the chip places its own monitor, so the
# obstructions below M8 are cut around it.
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend boxes $key [[$box getTechLayer] getName]
}
set keepouts {}
dict for {key layers} $boxes {
  set covered 1
  foreach layer $keepout_layers {
    if {$layer ni $layers} {
      set covered 0
    }
  }
  if {$covered} {
    lappend keepouts [lmap value $key {expr {$value / $um}}]
  }
}
if {[llength $keepouts] > 1} {
  utl::error FLW 981 "[llength $keepouts] keep-outs; the abstract cuts only one"
}

if {[llength $keepouts]} {
  lassign [lindex $keepouts 0] kx1 ky1 kx2 ky2
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $um}}] x1 y1 x2 y2
  set around [list [list $x1 $y1 $kx1 $y2] [list $kx2 $y1 $x2 $y2] [list $kx1 $y1 $kx2 $ky1] [list $kx1 $ky2 $kx2 $y2]]
  set input [open $lef]
  set lines [split [read $input] "\n"]
  close $input
  set layer ""
  set cut 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {[regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent rx1 ry1 rx2 ry2]
              && $layer ni {M8 V8 M9 V9 Pad}
              && $rx1 <= $kx1 && $ry1 <= $ky1 && $rx2 >= $kx2 && $ry2 >= $ky2} {
      foreach piece $around {
        lappend kept "${indent}RECT [join [lmap value $piece {format %.3f $value}]] ;"
      }
      incr cut
      continue
    }
    lappend kept $line
  }
  set output [open $lef w]
  puts -nonewline $output [join $kept "\n"]
  close $output
  utl::info FLW 980 "keep-out [join [lmap value [lindex $keepouts 0] {format %.3f $value}]] um cut from $cut obstructions"
}
