# Netlist and placement-estimated parasitics of a level's DEF, for the timing checks before extraction

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SDC CHECK_NETLIST CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL inputs: cannot read $file"
    exit 1
  }
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)

  # Physical-only cells have no timing view and stay out of the netlist, as in the extracted one.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

  # Clock nets take the clock wire RC, so the clocks are read first. An ideal clock's nets get
  # no estimate at all, so the clocks are propagated.
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}
foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL inputs: $file was not written"
    exit 1
  }
}
puts "wrote $::env(CHECK_NETLIST) and $::env(CHECK_SPEF) from $::env(CHECK_DEF)"
