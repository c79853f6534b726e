# Stage tile: memory placement

proc tile_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# pin edges between M5 straps
# The router could not reach pins that stood 0.35 um from a pair of the grid's upright M5 straps, so each
# memory's pin edge goes east to the next middle between two pairs, then onto the phase of the M5 tracks
# (pitch 0.048 um, offset 0.012) at which the track just outside the pins lies 0.034 um from them. The gaps
# only grow by it.
lassign $::env(TILE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set strap_middle [expr {$core_llx + $strap_offset + ($strap_width + $strap_spacing + $strap_pitch) / 2.0}]
proc pin_edge {least middle pitch phase} {
  set edge [expr {$middle + ceil(($least - $middle) / $pitch) * $pitch}]
  format %.3f [expr {$phase + ceil(($edge - $phase) / 0.048) * 0.048}]
}

# microcode memory
# North-west corner, pins facing east towards the tile's centre. It stands at least 3 um off the west edge, so
# that context pins behind it can climb from M4 to the layers that cross it.
set microcode [tile_macros fakeram7_64x256]
if {[llength $microcode] != 1} {
  utl::error FLW 902 "expected one microcode memory, found [llength $microcode]"
}
set microcode [lindex $microcode 0]
set microcode_width [expr {[[$microcode getMaster] getWidth] / double($dbu)}]
set microcode_x [format %.3f [expr {[pin_edge [expr {$core_llx + 3.0 + $microcode_width}] \
  $strap_middle $strap_pitch 0.026] - $microcode_width}]]
set microcode_height [expr {[[$microcode getMaster] getHeight] / double($dbu)}]
set y [format %.3f [expr {floor(($core_ury - $microcode_height) / 0.048) * 0.048}]]
place_macro -macro_name [$microcode getName] -location [list $microcode_x $y] -orientation MY

# map memories
# Two columns of four along the tile's height, flush with the north edge of the core: keys on the west facing
# east (MY), values on the east facing west (R0), and the map spine between them. The gaps of 20 um leave
# 14 um of rows between the halos, the least in which rows still get taps.
set map_memories [tile_macros fakeregfile_128x64]
set key_memories {}
set value_memories {}
foreach inst $map_memories {
  if {[string match *key* [$inst getName]]} {
    lappend key_memories $inst
  } elseif {[string match *value* [$inst getName]]} {
    lappend value_memories $inst
  }
}
if {[llength $map_memories] != 8 || [llength $key_memories] != 4 || [llength $value_memories] != 4} {
  utl::error FLW 901 "expected four key and four value memories, found [lmap m $map_memories {$m getName}]"
}

set gap 20.0
set memory_width [expr {[[[lindex $map_memories 0] getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[[lindex $map_memories 0] getMaster] getHeight] / double($dbu)}]

set key_x [format %.3f [expr {[pin_edge [expr {$microcode_x + $microcode_width + $gap + $memory_width}] \
  $strap_middle $strap_pitch 0.026] - $memory_width}]]
set value_x [pin_edge [expr {$key_x + $memory_width + $gap}] $strap_middle $strap_pitch 0.046]

# Way 0 sits at the north end. The ways of a column stand 4 um apart, so that M2 and M4 cross the columns in
# those gaps as well as M6 over them. The y grid of 0.048 um puts every M4 pin on a track.
set stack_gap 4.0
set way 0
foreach key $key_memories value $value_memories {
  set top [expr {$core_ury - $way * ($memory_height + $stack_gap)}]
  set y [format %.3f [expr {floor(($top - $memory_height) / 0.048) * 0.048}]]
  place_macro -macro_name [$key getName] -location [list $key_x $y] -orientation MY
  place_macro -macro_name [$value getName] -location [list $value_x $y] -orientation R0
  incr way
}

foreach inst [concat $map_memories [list $microcode]] {
  $inst setPlacementStatus FIRM
}

# pin access
# Where the router dropped a via onto a memory pin, the via's M4 met the memory's own supply bars 0.048 um
# inside the edge. An M5 obstruction along each pin edge, from just inside the pins to 0.3 um out, keeps the
# vias off the pins: every pin leaves on its own M4 track before it climbs.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [concat $map_memories [list $microcode]] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - int(0.074 * $dbu)}]
    set x2 [expr {[$box xMax] + int(0.3 * $dbu)}]
  } else {
    set x1 [expr {[$box xMin] - int(0.3 * $dbu)}]
    set x2 [expr {[$box xMin] + int(0.074 * $dbu)}]
  }
  odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
}

# atomic adder room
# In the base revision a partial blockage keeps most cells out of the spine beside the value column's middle
# two ways, where the final revision puts the atomic adder and its forwarding select. It ends 0.5 um short of
# the row ends, whose fixed end caps may not lie under it.
if {$::env(TILE_REV) eq "base"} {
  set box [[lindex $value_memories 2] getBBox]
  set top_box [[lindex $value_memories 1] getBBox]
  set room_width 6.0
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - int(($room_width + 3.5) * $dbu)}] [$box yMin] \
    [expr {[$box xMin] - int(3.5 * $dbu)}] [$top_box yMax]]
  $blockage setMaxDensity 20.0
}
