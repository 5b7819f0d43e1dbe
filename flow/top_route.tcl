# Top routing

source $::env(FLOW_CONFIG)
source flow/top_clock_figures.tcl

define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set reports $build/reports
file mkdir $reports

# Route globally, which ends in an error on overflow
# Edges over the adjusted capacity alone are counted and left to the detailed router.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set congestion_report $reports/route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations $congestion_iterations
set crowded 0
if {[file exists $congestion_report]} {
  set stream [open $congestion_report]
  set crowded [regexp -all {violation type: \S+ congestion} [read $stream]]
  close $stream
}
puts "Global route: $crowded gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 30 -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -digits 1 > $reports/global_route_hold.rpt
report_tree $reports/global_route_tree_figures.rpt

# Fill every gap in the rows before the router sees them
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail and stop on any marker that is left
set drc_report $reports/route_drc.rpt
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
if {![file exists $drc_report]} { error "the router wrote no report $drc_report" }
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
puts "Router markers left: $markers"
if {$markers} { error "$markers routing markers, see $drc_report" }

# Check that every supply pin is on its net
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { error "$floating supply pins are on no net" }
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $build/routed.odb
write_def $build/routed.def

# Time the routed top on extracted wires, the same at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area > $reports/routed_area.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/routed_latency_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 30 -fields {slew cap input fanout} -digits 1 > $reports/routed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -digits 1 > $reports/routed_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 >> $reports/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.rpt
report_tns > $reports/routed_summary.rpt
report_wns >> $reports/routed_summary.rpt
report_worst_slack -max >> $reports/routed_summary.rpt
report_worst_slack -min >> $reports/routed_summary.rpt
set summary [open $reports/routed_summary.rpt a]
puts $summary "gcell edges over the adjusted capacity $crowded"
puts $summary "router markers $markers"
close $summary
report_tree $reports/routed_summary.rpt a
