# Top scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and flavour under the same name, with SE on
# scan_en and SI open until the chains are stitched. The reset synchronizers keep their flops with
# an asynchronous reset, which have no scan twin and stay out of the chains.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# flops
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 951 "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# clock gates: synthesis ties their test enable low, and in shift every gate must open
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] ICG*]
set tied {}
foreach gate $gates {
  set enable [[lindex $gate 1] findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL"} {
    dict set tied [$net getName] $net
  }
  $enable disconnect
  $enable connect $scan_en
}

# tie cells left without a load
foreach net [dict values $tied] {
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

# what stays without scan
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    if {![string match DFFASR* $master]} {
      utl::error FLW 952 "[$inst getName] ($master) is a flop without scan and without an asynchronous reset"
    }
    lappend plain [$inst getName]
  }
}
utl::info FLW 950 "scan swap: $swapped flops swapped, [llength $gates] clock gates on scan_en, [llength $plain] synchronizer flops without scan"
