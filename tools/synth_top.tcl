# Top synthesis

set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# Read the slow corner in three flavours, then the slice's view
read_liberty {*}$env(LIBERTY)
read_liberty {*}$env(MACRO_LIBERTY)

# Bar cells that scan insertion cannot swap, and thin cells that crowd the routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFH* SDFL*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design with the slices as black boxes
foreach box $env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(DESIGN_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep the instantiated clock gates, enabled or not
set_dont_touch [get_cells -hierarchical *u_icg]

# Synthesize
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
