# Top power grid: rails and M5/M6 over the cells, M7 onto the tiles' M6 pins, M8/M9 mesh

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# M7 straps: the drop solver sinks a tile's current at the middle of each of its M6 supply pins,
# which is the tiles' centre line, so a VDD and a VSS strap straddle the centre line of each tile
# column, 0.1 um apart. The pitch is the one near 5.2 um that divides the distance between the two
# columns' centre lines. The straps stay 0.544 um wide, the widest in the technology's width table
# for M7. With 0.544 um straps at a 10.8 um pitch, whose nearest pair stood 2.6 um off one column's
# centre line, sign-off read 6.29% VDD and 7.80% VSS at the tiles.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set tile_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ppe_tile"} continue
  set box [$inst getBBox]
  lappend tile_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
# the tiles of one column, whose centres differ by a few nanometres of site snapping, as one
set centres {}
foreach centre [lsort -integer $tile_centres] {
  if {[llength $centres] && $centre - [lindex $centres end 0] < $um} {
    lset centres end [concat [lindex $centres end] $centre]
  } else {
    lappend centres [list $centre]
  }
}
set centres [lmap column $centres {expr {([tcl::mathop::+ {*}$column]) / [llength $column]}}]
if {[llength $centres] != 2} {
  utl::error FLW 970 "expected two tile columns, found [llength $centres]"
}
set m7_width 0.544
set m7_spacing 0.1
set column_distance [expr {([lindex $centres 1] - [lindex $centres 0]) / double($um)}]
set m7_pitch [expr {$column_distance / round($column_distance / 5.2)}]
set vdd_centre [expr {[lindex $centres 0] / double($um) - ($m7_width + $m7_spacing) / 2.0}]
set m7_offset [expr {fmod($vdd_centre - [[$block getCoreArea] xMin] / double($um), $m7_pitch)}]
set m7_pitch [format %.3f $m7_pitch]
set m7_offset [format %.3f $m7_offset]
utl::info FLW 971 "M7 straps: pitch $m7_pitch um, offset $m7_offset um, VDD and VSS pair across x [format %.3f [expr {[lindex $centres 0] / double($um)}]] and [format %.3f [expr {[lindex $centres 1] / double($um)}]] um"

# core grid
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# M8 straps on the tiles' 5.4 um supply pin pitch. A tile pin's current enters it at its middle, so
# an M8 strap over the pin feeds it through V7 and V6 alone, where a strap beside it feeds it along
# up to 2.6 um of M7 (5.2 um straps drifted across the pins). The VDD and VSS pins of a tile lie
# 0.256 um apart, and of the two tile rows at phases 3.91 and 4.92 um (VDD) and 3.66 and 5.18 um
# (VSS) of the pitch, so no pair of straps covers all four: the VDD straps cover both rows' pins,
# and the VSS straps stand 1.09 um from theirs. 1.7 um is the widest that keeps 1.0 um between
# long wires.
add_pdn_stripe -grid {top} -layer {M8} -width {1.7} -spacing {1.0} -pitch {5.4} -offset {0.64}

# M9 straps at the widest the deck allows (2.0 um), a VSS and a VDD strap straddling each tile
# column's centre line on a pitch that divides the columns' distance, about 6.76 um. Each 16 um
# bump pad then covers two or three straps of its rail.
set m9_width 2.0
set m9_pitch [expr {$column_distance / round($column_distance / 6.75)}]
set vss_centre [expr {[lindex $centres 0] / double($um) - $m9_pitch / 4.0}]
set m9_offset [format %.4f [expr {fmod($vss_centre - [[$block getCoreArea] xMin] / double($um), $m9_pitch)}]]
set m9_spacing [format %.4f [expr {$m9_pitch / 2.0 - $m9_width}]]
set m9_pitch [format %.4f $m9_pitch]
add_pdn_stripe -grid {top} -layer {M9} -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# V6 and V8 cuts at the stock pitch break the via spacing rules, hence the wider cut pitches.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# tiles: M7 straps onto their M6 supply pins
define_pdn_grid -name {tiles} -voltage_domains {CORE} -macro -cells {ppe_tile} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {tiles} -layers {M6 M7} -cut_pitch {0.078}

# recirculation memories: M5 straps onto their M4 supply pins
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {memories} -layers {M4 M5}
# Straps of their own over the memories, at a quarter of the core grid's M5 pitch: with the core
# grid's alone, the own IR check read 2.83% at the recirculation memories.
add_pdn_stripe -grid {memories} -layer {M5} -width {0.312} -spacing {0.24} -pitch {1.44} -offset {0.2}
add_pdn_connect -grid {memories} -layers {M5 M6}
