# Clock arrival at the register, memory and block clock pins of one level, at one corner (sta)

set misses 0

proc pass {name text} {
  puts "PASS $name: $text"
}

proc fail {name text} {
  incr ::misses
  puts "FAIL $name: $text"
}

proc finish {} {
  if {$::misses} {
    puts "clock check of $::env(CHECK_TOP) at $::env(CHECK_CORNER): $::misses misses"
    exit 1
  }
  puts "clock check of $::env(CHECK_TOP) at $::env(CHECK_CORNER): every clock pin measured"
  exit 0
}

# inputs
foreach name {CHECK_TOP CHECK_CORNER CHECK_LIBS CHECK_NETLISTS CHECK_SPEF CHECK_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL inputs: cannot read $file"
    exit 1
  }
}
set blocks {}
if {[info exists ::env(CHECK_BLOCKS)]} {
  set blocks $::env(CHECK_BLOCKS)
}
set estimated [expr {[info exists ::env(CHECK_ESTIMATED)] && $::env(CHECK_ESTIMATED)}]
sta::set_thread_count 4

# read
# Only the clocks are measured, so the constraints are read with ideal clocks, which spares
# at_mean_arrival a timing of every register, and the clocks are propagated afterwards.
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  set clocks [lmap clock [all_clocks] {expr {[$clock is_virtual] ? [continue] : $clock}}]
  if {![llength $clocks]} {
    error "the constraints define no clock on a port or pin"
  }
  set_propagated_clock $clocks
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}

puts "$::env(CHECK_TOP) at $::env(CHECK_CORNER), clocks propagated, parasitics from $::env(CHECK_SPEF)"
if {$estimated} {
  puts "NOTE development run: wires estimated from placement, these figures are not the layout's"
}

# drivers of the clock network, traced back from the clock pins through every cell input that
# carries a clock
proc clock_drivers {pins} {
  set found {}
  set nets {}
  set queue $pins
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net in {"" NULL} || [dict exists $nets [get_full_name $net]]} continue
        dict set nets [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
          dict set found [get_full_name $port] 1
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set name [string map {\\ {}} [get_full_name $driver]]
          if {[dict exists $found $name]} continue
          dict set found $name 1
          foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
              lappend next $input
            }
          }
        }
      }
    }
    set queue $next
  }
  return [dict keys $found]
}

# parasitics on the clock network
# A net of the tree without parasitics would be timed as a bare pin load, so its arrivals
# would read early without any warning.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail parasitics "cannot read the annotation report"
  finish
}
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S.*)$} $line -> driver]} {
    dict set missing [string map {\\ {}} $driver] 1
  }
}
set all_clock_pins [all_registers -clock_pins]
set tree {}
foreach driver [clock_drivers $all_clock_pins] {
  if {[dict exists $missing $driver]} {
    lappend tree $driver
  }
}
puts "NOTE parasitics: $unannotated drivers without, $partial with some loads without"
if {[llength $tree]} {
  fail parasitics "[llength $tree] drivers in the clock network lack parasitics, such as [lrange $tree 0 4]"
} else {
  pass parasitics "every driver in the clock network is annotated"
}

# arrival of the rising clock edge at each clock pin
proc group_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    return memories
  }
  if {[get_property $cell ref_name] in $::blocks} {
    return blocks
  }
  return registers
}

set labels {registers "registers" memories "memory clock pins" blocks "block clock pins"}
set reached {}
foreach clock $clocks {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  puts [format "clock %s, period %.1f ps, late arrival of the rising edge at each pin, less the edge (%.1f ps)" \
          $name [get_property $clock period] $edge]
  set groups {}
  set unmeasured {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set full [get_full_name $pin]
    dict incr reached $full
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unmeasured $full
      continue
    }
    dict lappend groups [group_of $pin] [list [expr {$arrival - $edge}] $full]
  }
  if {[llength $unmeasured]} {
    fail arrival "$name: no arrival at [llength $unmeasured] clock pins, such as [lrange $unmeasured 0 4]"
  }
  if {![dict exists $groups registers]} {
    fail arrival "$name reaches no register"
  }
  foreach group {registers memories blocks} {
    if {![dict exists $groups $group]} continue
    set sorted [lsort -real -index 0 [dict get $groups $group]]
    set count [llength $sorted]
    set times [lmap item $sorted {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    puts [format "  %-17s %6d pins  insertion min %7.1f  mean %7.1f  max %7.1f ps  skew %6.1f ps" \
            [dict get $labels $group] $count $earliest $mean $latest [expr {$latest - $earliest}]]
    puts "  [string repeat { } 17] earliest $earliest_pin, latest $latest_pin"
    puts [format "FIGURE %s %s %s %s count %d min %.1f mean %.1f max %.1f skew %.1f" \
            $::env(CHECK_TOP) $::env(CHECK_CORNER) $name $group $count $earliest $mean $latest [expr {$latest - $earliest}]]
  }
}

# registers that no clock reaches
set unclocked {}
foreach pin $all_clock_pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
set shared [lmap {pin count} $reached {expr {$count > 1 ? $pin : [continue]}}]
if {[llength $shared]} {
  puts "NOTE [llength $shared] clock pins are reached by more than one clock, such as [lrange $shared 0 2]"
}
if {[llength $unclocked]} {
  fail arrival "[llength $unclocked] register clock pins are reached by no clock, such as [lrange $unclocked 0 4]"
} else {
  pass arrival "[dict size $reached] clock pins measured; the plan sets no skew or insertion limit"
}

finish
