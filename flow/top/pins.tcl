# Top pins by interface: descriptors west, verdicts east, register port and clock north, scan south

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster ppe_tile]
set tile_width [expr {[$tile_master getWidth] / double($um)}]
set outline [top_outline $tile_width [expr {[$tile_master getHeight] / double($um)}]]
lassign [dict get $outline die] die_x1 die_y1 die_width die_height
set west_width [dict get $outline west_width]
set middle [expr {$die_height / 2.0}]

proc top_range {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# The final revision keeps every pin of the base revision: with TOP_PIN_DEF naming the base top's
# placed DEF, each signal pin is placed where that DEF has it, and the pin placer has none left to
# place.
if {[info exists ::env(TOP_PIN_DEF)] && $::env(TOP_PIN_DEF) ne ""} {
  set in [open $::env(TOP_PIN_DEF)]
  set text [read $in]
  close $in
  if {![regexp {\nPINS (\d+) ;\n(.*?)\nEND PINS} $text -> count section]} {
    utl::error FLW 980 "no PINS section in $::env(TOP_PIN_DEF)"
  }
  set def_um [expr {[regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] ? double($units) : 1000.0}]
  set placed 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {![regexp {USE SIGNAL} $entry]} continue
    if {![regexp {^\s*- (\S+)} $entry -> name]
        || ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orientation]} {
      utl::error FLW 981 "unreadable pin in $::env(TOP_PIN_DEF): $entry"
    }
    if {$orientation ne "N"} {
      utl::error FLW 982 "pin $name has orientation $orientation in $::env(TOP_PIN_DEF); only N is read"
    }
    set centre_x [expr {($x + ($x1 + $x2) / 2.0) / $def_um}]
    set centre_y [expr {($y + ($y1 + $y2) / 2.0) / $def_um}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
      -pin_size [list [expr {($x2 - $x1) / $def_um}] [expr {($y2 - $y1) / $def_um}]]
    incr placed
  }
  if {$placed == 0} {
    utl::error FLW 983 "no signal pins in $::env(TOP_PIN_DEF)"
  }
  utl::info FLW 984 "$placed pins placed as in $::env(TOP_PIN_DEF)"
  return
}

# descriptors, beside the extractor and head at mid-height
set_io_pin_constraint -region left:[top_range [expr {$middle - 60}] [expr {$middle + 60}]] \
  -pin_names {desc_valid desc_header[*] desc_len[*] desc_handle[*]}

# verdicts, beside the output stage in the east column
set_io_pin_constraint -region right:[top_range 40 [expr {$middle + 40}]] \
  -pin_names {vout_header[*] vout_len[*] vout_handle[*] vout_action[*] vout_queue[*]}

# register port over the register block in the west column
set_io_pin_constraint -region top:[top_range 30 [expr {$west_width - 60}]] \
  -pin_names {csr_clk csr_rst_n csr_req csr_ack csr_we csr_addr[*] csr_wdata[*] csr_rdata[*]}

# Scan inputs on the south edge of the west column, where the top's own segments start. The
# outputs come from tile 3's scan pins at the middle of its edge on the row channel, so they leave
# straight south of them, over the tile.
set_io_pin_constraint -region bottom:[top_range [expr {$west_width - 70}] [expr {$west_width - 20}]] \
  -pin_names {scan_en scan_in[*]}
set tile3_middle [expr {[lindex [lindex [dict get $outline tiles] 3] 0] + $tile_width / 2.0}]
set_io_pin_constraint -region bottom:[top_range [expr {$tile3_middle - 10}] [expr {$tile3_middle + 10}]] \
  -pin_names {scan_out[*]}

# The core clock enters above the channel between the tile columns and runs down it to the
# centre of the H-tree.
set clock_x [expr {$west_width + $tile_width + [dict get $outline channel] / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary

# The raw reset gates desc_ready on the west edge and vout_valid on the east edge within one
# period, less their port budgets (460 and 420 ps). It enters at the middle of the north edge, and
# those two outputs take the north ends of their interfaces' ranges, which keeps both paths near
# 400 um and leaves each output within reach of its own register.
place_pin -pin_name rst_n -layer M5 -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary
place_pin -pin_name desc_ready -layer M4 -location [list 0 [expr {$middle + 60}]] -force_to_die_boundary
place_pin -pin_name vout_valid -layer M4 -location [list $die_width [expr {$middle + 40}]] -force_to_die_boundary

# vout_ready gates every lane of the output register, and the lanes lie along the verdict pins, so
# it enters at the middle of their range.
place_pin -pin_name vout_ready -layer M4 -location [list $die_width [expr {($middle + 80) / 2.0}]] -force_to_die_boundary
