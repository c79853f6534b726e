# Keep-out for the chip's thermal and process monitor: no cells, and no wires on M1 to M7

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster ppe_tile]
set outline [top_outline [expr {[$tile_master getWidth] / double($um)}] \
                         [expr {[$tile_master getHeight] / double($um)}]]
lassign [lmap value [dict get $outline keepout] {expr {round($value * $um)}}] x1 y1 x2 y2

# placement blockage
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]

# routing blockages
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}

# The supply rails follow the rows, so rows are cut around the box; each row keeps its pieces
# west and east of it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row

  set west_sites [expr {($x1 - $row_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$row_x + int(ceil(double($x2 - $row_x) / $site_width)) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}
