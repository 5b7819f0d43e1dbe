# Timing ECO on the routed database
# The routed wires are timed from their extraction. Repair then resizes cells and adds
# buffers, only the new and resized cells are legalized, and only the nets whose pins
# changed or moved are routed again.

source $::env(FLOW_CONFIG)

define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Keep each cell's master and place, to find what repair changes
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Take the fill out, lock every cell, and repair
# Slew and capacitance are repaired with a margin, and with the case analysis of the held
# inputs lifted: sign-off judges the slew of every net, one that a mode holds constant
# too, and under case analysis the flow sees no transition there.
remove_fillers
set before [cell_states]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
dict for {port value} $eco_held_inputs { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
dict for {port value} $eco_held_inputs { set_case_analysis $value [get_ports $port] }
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells, the others staying where they are
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Route again every net on a new, resized or moved cell, and every net that lost a pin
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} { dict set reroute [$net getName] $net }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $changed] cells new or changed, [dict size $reroute] nets routed again"
global_connect
global_route -end_incremental

# Fill the rows again and route the changed nets in detail
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_report $reports/eco_drc.rpt
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
if {![file exists $drc_report]} { error "the router wrote no report $drc_report" }
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
puts "Router markers left: $markers"
if {$markers} { error "$markers routing markers, see $drc_report" }
global_connect
check_placement -verbose
write_db $build/eco.odb

# Time the result on a fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
set summary [open $reports/eco_summary.rpt w]
puts $summary "cells new or changed [llength $changed]"
puts $summary "nets routed again [dict size $reroute]"
puts $summary "router markers $markers"
close $summary
report_worst_slack -max >> $reports/eco_summary.rpt
report_worst_slack -min >> $reports/eco_summary.rpt
report_checks -path_delay max -scenes slow -group_path_count 30 -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -digits 1 > $reports/eco_hold.rpt
