# Verdict output stage as a placed array beside its pins, and the word registers before it in the channels
#
# In the third layout the placer spread the verdict FIFO (u_vout_fifo: a six-entry store and the
# output register) over the channels below and between the tiles, up to 350 um from the vout pins
# on the east edge, and sign-off's timing at SS missed setup from vout_ready into the output
# register by 47.6 ps (runs/top_full_pass_base.rst). A trial that fixed only the output register at
# the pins let the placer pull the store, the crossing register and the verdict stage after it, and
# the whole word then crossed the die in the channel between the tile rows, which overflowed.
#
# This step runs before global placement, when the pins are placed. For each bit of the verdict
# word it puts the output register and the six store entries of that bit in one row of the east
# column, the row nearest the vout pin that the register drives, the output register nearest the
# edge. The crossing register, the stage between the verdict stage and the store, goes to the
# middle of the two channels that run east under and between the tile rows, the upper third of
# the bits by pin height to the channel between the rows, so that the word runs east once, split
# between the two. All of these registers are fixed; the verdict stage and the logic between the
# registers are left to the placer. (Fixing the verdict stage's output register too, at the
# channels' west end, made its checksum result reach bits in both channels: trial e of the record
# "Top: first full pass", -183.9 ps.) The step fails if a register is missing or finds no site.

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# east column slots: column 0 nearest the edge, at this pitch (um)
set edge_gap [um 4.0]
set slot_pitch [um 4.0]
set slots_per_row 14
set bit_width 7
# Word registers fixed in blocks (um: x1 y1 x2 y2) of the two channels under and between the tile
# rows, by flop name prefix. The upper third of the bits by pin height takes the channel between
# the rows, the rest the strip below the tiles.
set word_stages {
  crossing_ {south {330.0 2.0 370.0 22.5} middle {330.0 174.4 370.0 185.3}}
}
set stage_pitch 8.0
set middle_share [expr {1.0 / 3.0}]

set depth 6
set width 561

# vout pins by net
set pin_y {}
foreach bterm [$block getBTerms] {
  if {![string match vout_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set box [$bterm getBBox]
  dict set pin_y [[$bterm getNet] getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![dict size $pin_y]} {
  utl::error FLW 960 "no vout output pins found"
}
set ys [lsort -integer [dict values $pin_y]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]

# the pin a register reaches: breadth first through at most three cells
proc reached_pin_y {inst pin_y} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $pin_y [$net getName]]} { return [dict get $pin_y [$net getName]] }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return {}
}

# registers of each bit
proc find_register {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "register $name not found"
  }
  return $inst
}
set bits {}
set unmatched 0
for {set bit 0} {$bit < $width} {incr bit} {
  set out [find_register $block "u_vout_fifo.out_data\[$bit\]\$_DFFE_PP_"]
  set y [reached_pin_y $out $pin_y]
  if {$y eq ""} {
    set y $middle_y
    incr unmatched
  }
  set group [list $out]
  for {set entry 0} {$entry < $depth} {incr entry} {
    lappend group [find_register $block "u_vout_fifo.store\[$entry\]\[$bit\]\$_DFFE_PP_"]
  }
  lappend bits [list $y $bit $group]
}

# Each word register's flops with the bit of the verdict word that each holds, the word being
# {header, len, handle, action, queue, aborted} from the top bit down.
proc word_register {block prefix} {
  set flops {}
  set next_bit 560
  foreach {field size} {header 512 len 16 handle 16 action 4 queue 12} {
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
      lappend flops [list $next_bit [find_register $block "$prefix$field\[$i\]\$_DFF_P_"]]
      incr next_bit -1
    }
  }
  lappend flops [list 0 [find_register $block "${prefix}aborted\$_DFF_P_"]]
  return $flops
}

# occupied stretches of each row: fixed cells placed so far (taps, well ties)
# The flow sources this script inside a procedure, so the table that the procedures share is global.
set ::taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc site_free {y x1 x2} {
  global taken
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$x1 < $b && $a < $x2} { return 0 }
  }
  return 1
}

# The site at or west of x in row, snapped to the site grid, if inst fits there; else {}.
proc site_for {inst row x} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  set x2 [expr {$x + [[$inst getMaster] getWidth]}]
  if {$x < [$box xMin] || $x2 > [$box xMax]} { return {} }
  if {![site_free [$box yMin] $x $x2]} { return {} }
  return $x
}

# Puts inst at x in row, fixed.
proc put {inst row x} {
  global taken
  set box [$row getBBox]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken [$box yMin] [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# east column rows, by their bottom edge
set east_edge [expr {[$core xMax] - $edge_gap}]
set east_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $east_edge} continue
  lappend east_rows [list [$box yMin] $row]
}
set east_rows [lsort -integer -index 0 $east_rows]
set row_height [[[lindex $east_rows 0 1] getSite] getHeight]
# the next free group of bit_width slots in each row
set row_next {}

set farthest 0
set placed 0
foreach entry [lsort -integer -index 0 $bits] {
  lassign $entry y bit group
  # rows by distance from the pin; the first whose free slots take the whole bit
  set candidates {}
  foreach pair $east_rows {
    lassign $pair row_y row
    lappend candidates [list [expr {abs($row_y + $row_height / 2 - $y)}] $row_y $row]
  }
  set found 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_y row
    set slot [expr {[dict exists $row_next $row_y] ? [dict get $row_next $row_y] : 0}]
    set sites {}
    foreach inst $group {
      set x {}
      while {$x eq "" && $slot < $slots_per_row} {
        set x [site_for $inst $row [expr {$east_edge - [[$inst getMaster] getWidth] - $slot * $slot_pitch}]]
        incr slot
      }
      if {$x eq ""} break
      lappend sites $x
    }
    if {[llength $sites] != [llength $group]} continue
    foreach inst $group x $sites {
      put $inst $row $x
      incr placed
    }
    dict set row_next $row_y $slot
    set farthest [expr {max($farthest, $distance)}]
    set found 1
    break
  }
  if {!$found} {
    utl::error FLW 964 "no east column row left for verdict bit $bit"
  }
}

# word registers: bits by pin height, each block filled column by column from the east, bottom
# to top within a column
set bit_y {}
foreach entry $bits {
  lassign $entry y bit
  dict set bit_y $bit $y
}
set heights [lsort -integer [dict values $bit_y]]
set split_y [lindex $heights [expr {int(round([llength $heights] * (1.0 - $middle_share)))}]]
set stage_report {}
foreach {prefix blocks} $word_stages {
  set lower {}
  set upper {}
  foreach pair [word_register $block $prefix] {
    lassign $pair bit inst
    if {[dict get $bit_y $bit] < $split_y} {
      lappend lower [list [dict get $bit_y $bit] $inst]
    } else {
      lappend upper [list [dict get $bit_y $bit] $inst]
    }
  }
  foreach {name box} $blocks regs [list [lsort -integer -index 0 $lower] [lsort -integer -index 0 $upper]] {
    lassign $box cx1 cy1 cx2 cy2
    set block_rows {}
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMin] < [um $cy1] || [$rbox yMax] > [um $cy2]} continue
      if {[$rbox xMin] > [um $cx1] || [$rbox xMax] < [um $cx2]} continue
      lappend block_rows [list [$rbox yMin] $row]
    }
    set block_rows [lsort -integer -index 0 $block_rows]
    if {![llength $block_rows]} {
      utl::error FLW 966 "no rows in the $name block of $prefix"
    }
    set column_x [um $cx2]
    set index 0
    foreach pair $regs {
      set inst [lindex $pair 1]
      set done 0
      while {!$done} {
        if {$index >= [llength $block_rows]} {
          set index 0
          set column_x [expr {$column_x - [um $stage_pitch]}]
          if {$column_x < [um $cx1]} {
            utl::error FLW 967 "$prefix does not fit its $name block"
          }
        }
        set row [lindex $block_rows $index 1]
        set x [site_for $inst $row [expr {$column_x - [[$inst getMaster] getWidth]}]]
        if {$x ne ""} {
          put $inst $row $x
          set done 1
        }
        incr index
      }
    }
    lappend stage_report [format "%s: %d in the %s block down to x %.1f um" $prefix [llength $regs] $name [expr {$column_x / double($um)}]]
  }
}

puts [format "verdict output array: %d registers of %d bits fixed in the east column (%d without a pin reached, farthest row %.2f um from its pin); %s" \
  $placed [llength $bits] $unmatched [expr {$farthest / double($um)}] [join $stage_report {; }]]
