# Tile and recirculation memory placement at the top

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster ppe_tile]
set um [$block getDbUnitsPerMicron]
set tile_width [expr {[$tile_master getWidth] / double($um)}]
set tile_height [expr {[$tile_master getHeight] / double($um)}]
set outline [top_outline $tile_width $tile_height]

proc top_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# track pattern of a layer across its preferred direction: {origin step} in database units
proc top_tracks {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

# The least position from value on that puts a mirrored tile's pins on the top's tracks. A pin on
# the tile's own track, origin + k * step, lands at position + extent - origin - k * step.
proc top_flipped_on_track {value extent tracks} {
  lassign $tracks origin step
  set phase [expr {(2 * $origin - $extent) % $step}]
  return [expr {$value + ($phase - $value) % $step}]
}

# Tiles in the U fold. Their names carry the tile number, so name order is pipeline order.
# place_macro puts the R0 tiles' pins on track. The south row in R180 goes on the M5 tracks (clock
# and scan pins) and on a common multiple of the M4 and M6 track pitches, which start at the same
# offset (common/tracks.tcl), so that the context pins of both layers land on track.
lassign [top_tracks M4] m4_origin m4_step
lassign [top_tracks M6] m6_origin m6_step
if {$m4_origin % $m4_step != $m6_origin % $m6_step} {
  error "M4 and M6 tracks start at different offsets, so a turned tile cannot have both on track"
}
set common $m4_step
set other $m6_step
while {$other} {
  lassign [list $other [expr {$common % $other}]] common other
}
set context_tracks [list [expr {$m4_origin % $m4_step}] [expr {$m4_step * $m6_step / $common}]]
set tiles [top_instances_of ppe_tile]
if {[llength $tiles] != 4} {
  error "expected four ppe_tile instances, found [llength $tiles]"
}
foreach inst $tiles site [dict get $outline tiles] {
  lassign $site x y orientation
  if {$orientation eq "R0"} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  } else {
    set x [top_flipped_on_track [expr {round($x * $um)}] [$tile_master getWidth] [top_tracks M5]]
    set y [top_flipped_on_track [expr {round($y * $um)}] [$tile_master getHeight] $context_tracks]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($um)}] [expr {$y / double($um)}]] \
      -orientation R180 -exact
  }
  $inst setPlacementStatus LOCKED
}

# Recirculation memories: three columns of four west of tile 3's exit, under the keep-out.
# MY turns the pins, which the kit puts on the west edge, to face east towards tile 3 and the head.
set memories [top_instances_of fakeregfile_64x64]
if {[llength $memories] != 12} {
  error "expected twelve fakeregfile_64x64 instances, found [llength $memories]"
}
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($um)}]
set memory_height [expr {[$memory_master getHeight] / double($um)}]
set column_pitch [expr {$memory_width + 10.0}]
set row_pitch [expr {$memory_height + 0.54}]
set array_east [expr {[dict get $outline west_width] - 20.0}]
set array_top [expr {[lindex [dict get $outline keepout] 1] - 6.0}]

set index 0
foreach inst $memories {
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set x [expr {$array_east - $memory_width - $column * $column_pitch}]
  set y [expr {$array_top - ($row + 1) * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus LOCKED
  incr index
}
