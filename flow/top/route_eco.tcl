# ECO on the routed top, run as a stage of its own between routing and the final database
#
# It starts from the routed database that the route stage saved (5_route_pre_eco.odb in the
# flow's results, a copy of route/ppe.odb) and writes the flow's 5_route.odb, from which the final
# stage builds the final database, parasitics and GDS. It makes two kinds of edit:
# - a buffer on each input port other than a clock whose net still reaches a cell that is not a
#   buffer (in the third layout, csr_rst_n reached its two synchronizer flops directly: sign-off's
#   electrical check, port_buffers);
# - hold repair with the routed wires extracted, at ROUTE_ECO_HOLD_MARGIN ps (one path into a
#   recirculation memory missed hold at FF by 2.5 ps in sign-off on the third layout, where the
#   router's estimate had given at least the flow's 6 ps margin).
# Unchanged cells are locked while the new and resized ones are legalized; the wires of every net
# that touches a new, moved or resized cell are taken out and routed again, globally and then in
# detail, and the fill cells are put back. The stage fails if routing leaves a net unrouted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set margin $::env(ROUTE_ECO_HOLD_MARGIN)

proc extracted_slacks {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/route_eco_$label.spef
  write_spef $spef
  read_spef $spef
  foreach corner {slow fast} {
    # worst_slack gives the time in the SDC's unit, ps
    puts [format "route ECO %s, extracted, corner %s: setup worst %.1f ps, hold worst %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

extracted_slacks before

remove_fillers
set before [cell_state $block]
global_route -start_incremental

# input port buffers
set clocks {clk csr_clk}
set core [$block getCoreArea]
set inset [expr {2 * $um}]
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clocks} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
      break
    }
  }
  if {!$unbuffered} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) / double($um)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) / double($um)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer
  lappend buffered $name
}
puts "route ECO: input port buffers added: [llength $buffered] ([join $buffered {, }])"

# hold
repair_timing -hold -hold_margin $margin -verbose

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net on a new, moved or resized cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route ECO: $changed cells new, moved or resized; wires of [dict size $touched] nets rerouted"

global_route -end_incremental
# the detailed router's settings as in the flow's routing step
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  {*}$route_args -verbose 1
if {![design_is_routed]} {
  utl::error FLW 970 "route ECO: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted_slacks after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
