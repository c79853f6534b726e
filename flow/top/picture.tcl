# Draws the routed top from its DEF, with PICTURE_DEF, PICTURE_LEFS and PICTURE_PNG set

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Without an area the image comes out empty, so the die is named.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$edge / double($dbu)}}]

# tiles, memories, cells and the top's M7 wires, without the grid's straps, fill and lower wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M7" visible true
save_image -area $area -resolution 0.5 $::env(PICTURE_PNG)
