# Top final database, netlist and parasitics

source $::env(FLOW_CONFIG)
source flow/top_clock_figures.tcl

define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/eco.odb

# Write the layout for sign-off and the GDS merge
write_db $build/final.odb
write_def $build/final.def

# Write the netlist without taps and fill
file mkdir $views
write_verilog -remove_cells $view_remove_cells $views/$design.v

# Extract the routed wires, the same at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef
read_spef $views/$design.spef

# Read the constraints against the built tree and keep them as timed
set ::clock_tree_built 1
read_sdc $sdc_func
write_sdc $views/$design.sdc

# Report the final top
set reports $build/reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area > $reports/final_area.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/final_latency_$corner.rpt
  report_clock_skew -scenes $corner -digits 1 > $reports/final_skew_$corner.rpt
  report_clock_skew -scenes $corner -hold -digits 1 >> $reports/final_skew_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 30 -fields {slew cap input fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -digits 1 > $reports/final_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 >> $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_tns > $reports/final_summary.rpt
report_wns >> $reports/final_summary.rpt
report_worst_slack -max >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_tree $reports/final_summary.rpt a
