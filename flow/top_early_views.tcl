# Early views of the placed slice

source $::env(FLOW_CONFIG)

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# Read the kit at this corner alone
# With several corners loaded, every view would get the slow clock-to-output.
set corner_libs [dict get [dict create slow $::env(LIBERTY) fast $::env(FAST_LIBERTY) typical $::env(TYPICAL_LIBERTY)] $corner]
foreach lef $lefs { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_db $::env(SLICE_DB)

# Constrain without the port drivers
# A driving cell on clk would be counted into every arc of the model.
set source [open $sdc_func]
set text [read $source]
close $source
set view_sdc $views/cce_slice_view_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $target $line }
}
close $target
read_sdc $view_sdc

# Time the placed wires
source $rc_script
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Write the timing model and, once, the abstract
write_timing_model -library_name cce_slice_$corner $views/cce_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cce_slice.lef
}
