# Flat timing of the top with its four tiles' own netlists and parasitics, one mode at one corner

set misses 0

proc pass {name text} {
  puts "PASS $name: $text"
}

proc fail {name text} {
  incr ::misses
  puts "FAIL $name: $text"
}

proc ps {value} {
  return [format %.1f $value]
}

# inputs
foreach name {CHECK_TOP CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_NETLISTS CHECK_SPEF CHECK_BLOCK_SPEF
              CHECK_BLOCK_INSTANCES CHECK_SDC CHECK_PATHS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) $::env(CHECK_BLOCK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL inputs: cannot read $file"
    exit 1
  }
}
set estimated [expr {[info exists ::env(CHECK_ESTIMATED)] && $::env(CHECK_ESTIMATED)}]
set ideal [expr {[info exists ::env(CHECK_IDEAL_CLOCKS)] && $::env(CHECK_IDEAL_CLOCKS)}]
set label "$::env(CHECK_MODE) at $::env(CHECK_CORNER)"
sta::set_thread_count 4

proc read_parasitics {} {
  read_spef $::env(CHECK_SPEF)
  foreach instance $::tiles {
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
  }
}

# read and link
# The top's netlist names the tile as a module, and the tile's netlist defines it, so no tile
# view is read.
set started [clock seconds]
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
  set tiles {}
  foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
      error "$instance is not a hierarchical instance of the linked design"
    }
    lappend tiles $instance
  }
  read_parasitics
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}
puts "$::env(CHECK_TOP) flat, $label, [llength [get_cells -hierarchical *]] instances, read in [expr {[clock seconds] - $started}] s"
puts "  parasitics: $::env(CHECK_SPEF), and $::env(CHECK_BLOCK_SPEF) in [join $tiles {, }]"
if {$estimated} {
  puts "NOTE development run: wires estimated from placement, these figures are not the layout's"
}

# constraints
# With the tree built, at_mean_arrival in the constraints measures the clocks, which needs the
# parasitics already in place. set_load on an output port after read_spef is not timed until the
# parasitics are read again, and the top's alone would leave the nets across the tiles' edges
# partly annotated, so every level is read a second time.
if {[catch {
  if {$ideal} {
    puts "NOTE clocks left ideal, as the layout has no clock tree yet"
  } else {
    set ::clock_tree_built 1
  }
  read_sdc $::env(CHECK_SDC)
  read_parasitics
} message]} {
  puts "FAIL inputs: cannot read the constraints: $message"
  exit 1
}

set handle [open $::env(CHECK_PATHS) w]
puts $handle "Flat timing of $::env(CHECK_TOP), $label\n"
close $handle

# annotation
# A net across a tile's edge is annotated from both levels' parasitics. Where a driver of one
# level still lacks parasitics to a load of another, the two did not join.
proc level_of {name} {
  foreach instance $::tiles {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail parasitics "cannot read the annotation report"
} else {
  puts "NOTE parasitics: $unannotated drivers without, $partial with some loads without"
  set driver ""
  set split {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} continue
    if {[regexp {^  (\S+)$} $line -> load] && $driver ne "" &&
        [level_of [string map {\\ {}} $load]] ne [level_of [string map {\\ {}} $driver]]} {
      dict set split $driver 1
    }
  }
  if {[dict size $split]} {
    fail parasitics "[dict size $split] nets across a tile's edge are partly annotated, such as [lrange [dict keys $split] 0 2]"
  } else {
    pass parasitics "nets across the tiles' edges annotated from both levels"
  }
}

# slack
set started [clock seconds]
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) > 1e9} {
    fail $check "$label: no constrained path"
    continue
  }
  dict set figures $check [list $worst $total $failing]
  set text "$label: WNS [ps $worst] ps, TNS [ps $total] ps, $failing endpoints failing"
  if {$worst < 0} {
    fail $check $text
  } else {
    pass $check $text
  }
  puts [format "FIGURE flat %s %s %s wns %.1f tns %.1f failing %d" $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $worst $total $failing]
}
puts "  timed in [expr {[clock seconds] - $started}] s"

# The launching pin of a path: a register's clock pin or an input port.
proc launch_pin {end} {
  return [get_full_name [get_property $end startpoint]]
}

# paths across the tiles' edges
# A crossing path passes a data pin of a tile: into it from the top or the tile before, or out of it.
set edge_pins {}
foreach instance $tiles {
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_property $pin name] eq "clk"} continue
    lappend edge_pins $pin
  }
}
if {![llength $edge_pins]} {
  fail crossing "no data pin found on [join $tiles {, }]"
} else {
  puts "  worst paths across a tile's edge ([llength $edge_pins] pins)"
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail crossing "$check: no constrained path crosses a tile's edge"
      continue
    }
    foreach end $ends {
      set slack [get_property $end slack]
      puts [format "    %-5s %8.1f ps  %s -> %s" $check $slack [launch_pin $end] [get_full_name [$end pin]]]
    }
    with_output_to_variable paths {
      report_checks -path_delay $side -through $edge_pins -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1
    }
    set handle [open $::env(CHECK_PATHS) a]
    puts $handle "Worst $check paths across a tile's edge\n"
    puts $handle $paths
    close $handle
    set worst [get_property [lindex $ends 0] slack]
    puts [format "FIGURE flat %s %s crossing_%s %.1f" $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $worst]
    if {$worst < 0} {
      fail crossing [format "%s: worst path across a tile's edge %.1f ps" $check $worst]
    }
  }
}

# neighbouring tiles, from one's output rank to the next one's input rank
foreach from [lrange $tiles 0 end-1] to [lrange $tiles 1 end] {
  set outputs [get_pins -quiet $from/* -filter "direction == output"]
  set inputs [get_pins -quiet $to/* -filter "direction == input"]
  set line "  $from to $to:"
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $outputs -through $inputs]
    if {[llength $ends]} {
      append line [format " %s %.1f ps" $check [get_property [lindex $ends 0] slack]]
    } else {
      append line " no $check path"
    }
  }
  puts $line
}

# clock arrival by level
# The mean late arrival at each tile's registers and at the top's own, for the channel's share
# of skew between neighbouring tiles.
if {!$ideal} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set owner top
    foreach instance $tiles {
      if {[string first $instance/ [get_full_name $pin]] == 0} {
        set owner $instance
      }
    }
    dict lappend arrivals $owner $arrival
  }
  set means {}
  foreach owner [concat top $tiles] {
    if {![dict exists $arrivals $owner]} continue
    set times [dict get $arrivals $owner]
    dict set means $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  puts "  mean clock arrival at the registers: [join [lmap {owner mean} $means {format "%s %.1f ps" $owner $mean}] {, }]"
}

# reports
if {[catch {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(CHECK_PATHS)
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(CHECK_PATHS)
} message]} {
  fail reports "cannot write the paths: $message"
}

if {$misses} {
  puts "flat timing of $::env(CHECK_TOP), $label: $misses misses"
  exit 1
}
puts "flat timing of $::env(CHECK_TOP), $label: no negative slack"
exit 0
