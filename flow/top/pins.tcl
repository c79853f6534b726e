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
