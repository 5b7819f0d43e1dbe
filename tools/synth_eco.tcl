# Slice synthesis for a functional ECO

set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# Read the slow corner in three flavours, the SRAM last
read_liberty {*}$env(LIBERTY)

# Bar the frozen synthesis's cells, and the late kit update's banned masters where they are given
# Logic that goes into the kit update's layout may use no banned master.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFH* SDFL*}
if {[info exists env(BANNED_CELLS)]} {
  set stream [open $env(BANNED_CELLS)]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} { lappend dont_use [lindex $line 0] }
  }
  close $stream
}
set_dont_use $dont_use

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top -parameter CONNECTIONS=$env(CONNECTIONS) {*}$env(DESIGN_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep the instantiated clock gates, enabled or not
set_dont_touch [get_cells -hierarchical *u_icg]

# Synthesize, each operator built as the frozen synthesis built it where its choices are given
# The ECO's layout keeps the frozen logic, so a netlist built alike can be proved equal to it
# point by point.
if {[info exists env(LIKE_CHOICES)]} {
  synthesize -like $env(LIKE_CHOICES) -stages $out/stages
} else {
  synthesize -stages $out/stages
}

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
