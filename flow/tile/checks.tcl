# Stage tile: checks of a saved stage, for one mode's constraints
# CHECK_ODB names the stage, CHECK_SDC the constraints, CHECK_LEGAL is 1 once detailed placement has run, and
# CHECK_REPORT is the file of findings. The session exits 1 on any finding.

source [file dirname [info script]]/libraries.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set findings {}

# constraints
# Every warning while the constraints are read is a finding, so that a name that matches nothing stops CI.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
foreach line [split $log \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend findings "constraints: $line"
  }
}
if {$failed} {
  lappend findings "constraints: $message"
}

# unconstrained endpoints and other gaps
sta::redirect_string_begin
set clean [check_setup -verbose]
set log [sta::redirect_string_end]
puts -nonewline $log
if {!$clean} {
  foreach line [split $log \n] {
    if {[string match -nocase *warning* $line]} {
      lappend findings "constraints: $line"
    }
  }
}

# macros
# Before detailed placement the standard cells are not yet in rows, so only faults that name a macro count.
set placement_report [file rootname $::env(CHECK_REPORT)].placement.json
file delete $placement_report
catch {check_placement -verbose -report_file_name $placement_report}
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
if {[file exists $placement_report]} {
  set report [open $placement_report]
  set text [read $report]
  close $report
  set names [regexp -all -inline {"type": "inst", "name": "((?:[^"\\]|\\.)*)"} $text]
  foreach name [lsort -unique [dict values $names]] {
    set inst [$block findInst [string map {\\\\ \\} $name]]
    if {$legal || ($inst ne "NULL" && [[$inst getMaster] isBlock])} {
      lappend findings "placement: $name is in $placement_report"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "placement: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# supplies
# Every supply pin sits on a net of its kind, and each supply net forms one grid; before detailed placement the
# cells are off their rows, so only the grid itself is traced.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  lappend findings "supplies: [llength $open] supply pins on no supply net, first [lrange $open 0 4]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set stage_option [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net [$net getName] {*}$stage_option} message]} {
    lappend findings "supplies: [$net getName]: $message"
  }
}

# scan chains
# Each chain runs from scan_in[k] to scan_out[k] through scan inputs alone, buffers and inverters aside, and
# together they hold every scan flop once.
proc passes {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc followers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [followers [$output getNet]]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc label {item} {
  if {[string match *BTerm* $item]} {
    return port:[$item getName]
  }
  return [[$item getInst] getName]/[[$item getMTerm] getName]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  while {1} {
    if {$net eq "NULL"} {
      lappend findings "scan: chain $chain is open after $length flops"
      break
    }
    set next [followers $net]
    set labels [lmap item $next {label $item}]
    set hits [lsearch -all -regexp $labels {/SI$|^port:scan_out}]
    if {[llength $hits] != 1} {
      lappend findings "scan: chain $chain forks or ends after $length flops: [lmap hit $hits {lindex $labels $hit}]"
      break
    }
    set item [lindex $next [lindex $hits 0]]
    if {[string match *BTerm* $item]} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        lappend findings "scan: chain $chain ends at [$item getName]"
      }
      break
    }
    incr length
    set net [[[$item getInst] findITerm QN] getNet]
  }
  incr chained $length
}
if {$chains != 8 || $chained != $scan_flops} {
  lappend findings "scan: $chains chains hold $chained of $scan_flops scan flops"
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
  lappend findings "scan: $plain flops without scan"
}
set enabled 0
foreach item [followers [[$block findBTerm scan_en] getNet]] {
  if {![string match *BTerm* $item] && [[$item getMTerm] getName] eq "SE"} {
    incr enabled
  }
}
set gates [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
if {$enabled != $scan_flops + $gates} {
  lappend findings "scan: scan_en reaches $enabled of [expr {$scan_flops + $gates}] scan and clock gate enables"
}

# verdict
set report [open $::env(CHECK_REPORT) w]
foreach finding $findings {
  puts $report $finding
}
close $report
if {[llength $findings]} {
  foreach finding $findings {
    puts "CHECK FAIL $finding"
  }
  exit 1
}
puts "CHECK PASS $::env(CHECK_ODB) with $::env(CHECK_SDC): $chains chains over $scan_flops scan flops"
