# Derivative synthesis

set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# Read the slow corner in three flavours, then the slice's view at the top
read_liberty {*}$env(LIBERTY)
if {[info exists env(MACRO_LIBERTY)]} {
  read_liberty {*}$env(MACRO_LIBERTY)
}

# Bar the cells that scan cannot swap and the late kit update's banned masters
# The derivative is built on the updated kit from its first synthesis, so no banned
# master may enter the netlist.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFH* SDFL*}
set stream [open $env(BANNED_CELLS)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} { lappend dont_use [lindex $line 0] }
}
close $stream
set_dont_use $dont_use

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
if {[info exists env(BLACKBOXES)]} {
  set_design_rules -same_polarity -keep_macros
} else {
  set_design_rules -same_polarity
}

# Read the design, the slices as black boxes at the top
if {[info exists env(BLACKBOXES)]} {
  foreach box $env(BLACKBOXES) {
    read_rtl -blackbox $box
  }
  read_rtl -top $top {*}$env(DESIGN_RTL)
} else {
  read_rtl -top $top -parameter CONNECTIONS=$env(CONNECTIONS) {*}$env(DESIGN_RTL)
}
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
