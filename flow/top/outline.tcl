# Top outline, tile sites and keep-out, all derived from the tile's size (um)

# margins
set ::top_south_strip 24.0
set ::top_north_strip 14.0
set ::top_channel 11.5
set ::top_aspect 1.6
set ::top_keepout_size 40.0
set ::top_keepout_clearance 10.0
set ::top_core_margin 1.08

proc top_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Returns a dict of the die, the column widths, the four tile sites and the keep-out box.
proc top_outline {tile_width tile_height} {
  set channel $::top_channel
  set height [expr {$::top_south_strip + 2 * $tile_height + $channel + $::top_north_strip}]
  set height [top_snap $height 0.27]
  set width [top_snap [expr {$::top_aspect * $height}] 0.216]

  # The keep-out is centred a third in from the west edge, and the west column reaches the
  # clearance past its east side. That is W/3 + 30 um for a 40 um keep-out and 10 um clearance.
  set keepout_x [expr {$width / 3.0}]
  set keepout_y [expr {$height / 2.0}]
  set half [expr {$::top_keepout_size / 2.0}]
  set west [expr {$keepout_x + $half + $::top_keepout_clearance}]

  set west_x [expr {ceil($west * 10.0) / 10.0}]
  set east_x [expr {$west_x + $tile_width + $channel}]
  set south_y $::top_south_strip
  set north_y [expr {$south_y + $tile_height + $channel}]

  # U fold: tiles 0 and 1 in the north row in R0 passing east, tiles 2 and 3 in the south row
  # in R180 passing west
  dict set outline die [list 0 0 $width $height]
  set margin $::top_core_margin
  dict set outline core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  dict set outline west_width $west_x
  dict set outline east_x [expr {$east_x + $tile_width}]
  dict set outline channel $channel
  dict set outline tiles [list \
    [list $west_x $north_y R0] \
    [list $east_x $north_y R0] \
    [list $east_x $south_y R180] \
    [list $west_x $south_y R180]]
  dict set outline keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
                                 [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
  return $outline
}

# Reads the tile's SIZE from its LEF.
proc top_tile_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {MACRO\s+ppe_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no ppe_tile SIZE in $lef"
  }
  return [list $width $height]
}

# As a script: print the die or core area for the flow's settings (outline.tcl die|core TILE.lef).
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef
  set outline [top_outline {*}[top_tile_size $lef]]
  puts [join [lmap value [dict get $outline $what] {format %.3f $value}]]
}
