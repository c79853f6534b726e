# Threshold-voltage mix of the standard cells in one level's DEF

set slvt_limit 35.0

set misses 0

proc pass {name text} {
  puts "PASS $name: $text"
}

proc fail {name text} {
  incr ::misses
  puts "FAIL $name: $text"
}

foreach name {CHECK_LEFS CHECK_DEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF)] {
  if {![file readable $file]} {
    puts "FAIL inputs: cannot read $file"
    exit 1
  }
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  puts "FAIL inputs: cannot read the design: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count
# Macros, taps, end caps, fillers and decaps are left out. Tie cells and every buffer count.
set counts {}
set areas {}
set skipped {}
set unknown {}
set clocked {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isPad] || [$master isFiller] ||
      [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    dict incr skipped [$master getType]
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  set vt [dict get {SL SLVT L LVT R RVT SRAM SRAM} $flavour]
  incr cells
  dict incr counts $vt
  dict set areas $vt [expr {([dict exists $areas $vt] ? [dict get $areas $vt] : 0.0) +
                            [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]

  # registers, clock gates and the cells that drive a clock net
  set role ""
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
    set role register
  } elseif {[string match ICG* $name]} {
    set role gate
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set role tree
        break
      }
    }
  }
  if {$role ne ""} {
    dict incr clocked "$role $vt"
  }
}

puts "[$block getName] from $::env(CHECK_DEF)"
puts "  left out: [join [lmap {type count} $skipped {format "%d %s" $count $type}] {, }]"
if {[llength $unknown]} {
  fail inputs "[llength $unknown] cells of no known threshold flavour, such as [lrange [lsort -unique $unknown] 0 4]"
}
if {!$cells} {
  fail inputs "no standard cells counted"
  puts "Vt check of [$block getName]: $misses misses"
  exit 1
}

set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts [format "  %-6s %8s %7s %11s %7s" flavour cells share "area um2" share]
foreach vt {LVT SLVT RVT SRAM} {
  if {![dict exists $counts $vt]} continue
  set count [dict get $counts $vt]
  set area [dict get $areas $vt]
  puts [format "  %-6s %8d %6.1f%% %11.1f %6.1f%%" $vt $count [expr {100.0 * $count / $cells}] $area [expr {100.0 * $area / $total_area}]]
}
puts [format "  %-6s %8d %7s %11.1f" total $cells "" $total_area]

set slvt [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE %s slvt_share_pct %.2f cells %d slvt %d" [$block getName] $share $cells $slvt]
if {$share <= $slvt_limit} {
  pass slvt [format "%.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_limit]
} else {
  fail slvt [format "%.1f%% of %d cells, above %.0f%%" $share $cells $slvt_limit]
}

# The clock gates and the clock tree stay LVT. Registers may take SLVT where timing needs it, and
# are counted for the record.
foreach role {register} label {registers} {
  set counts {}
  foreach vt {LVT SLVT RVT SRAM} {
    if {[dict exists $clocked "$role $vt"]} {
      lappend counts "[dict get $clocked "$role $vt"] $vt"
    }
  }
  puts "NOTE clocking: $label: [join $counts {, }]"
}
foreach role {gate tree} label {"clock gates" "clock tree cells"} {
  set total 0
  set off {}
  foreach vt {LVT SLVT RVT SRAM} {
    if {![dict exists $clocked "$role $vt"]} continue
    set count [dict get $clocked "$role $vt"]
    incr total $count
    if {$vt ne "LVT"} {
      lappend off "$count $vt"
    }
  }
  if {[llength $off]} {
    fail clocking "$label: $total, of which [join $off {, }]"
  } else {
    pass clocking "$label: $total, all LVT"
  }
}

if {$misses} {
  puts "Vt check of [$block getName]: $misses misses"
  exit 1
}
puts "Vt check of [$block getName]: all targets met"
exit 0
