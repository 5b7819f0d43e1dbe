# Slice detailed placement

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/stitch.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on a supply pin left off its net
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { error "$floating supply pins are on no net" }

# Time the placement at the slow corner, with clocks still ideal
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_design_area > $reports/placed_area.rpt
report_checks -path_delay max -group_path_count 30 -fields {slew cap input fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

# Stop on a gap in the constraints, such as an unconstrained endpoint
check_setup -verbose > $reports/placed_constraints.rpt
if {[file size $reports/placed_constraints.rpt]} { error "constraint gaps, see $reports/placed_constraints.rpt" }
report_tns > $reports/placed_summary.rpt
report_wns >> $reports/placed_summary.rpt
report_worst_slack -max >> $reports/placed_summary.rpt
report_worst_slack -min >> $reports/placed_summary.rpt

# Count cells by threshold flavour
set flavours [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr total
  }
}
set summary [open $reports/placed_summary.rpt a]
dict for {flavour count} $flavours {
  puts $summary [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $summary

# Save the database, DEF for tools that cannot read it, and the netlist
write_db $build/placed.odb
write_verilog $build/placed.v
write_def $build/placed.def
