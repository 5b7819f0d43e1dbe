# Slice timing model and abstract

source $::env(FLOW_CONFIG)

# Load one corner alone, or every model takes the slow clock-to-output
set corner $::env(CORNER)
foreach lef $lefs { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build/final.odb
read_spef $views/$design.spef

# Drop the driving cells from the functional SDC
# The model would otherwise count the clock port's driver into every arc.
set stream [open $sdc_func]
set lines [split [read $stream] \n]
close $stream
set model_sdc $views/${design}_model_$corner.sdc
set stream [open $model_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} { puts $stream $line }
}
close $stream
set ::clock_tree_built 1
read_sdc $model_sdc

# Write the model, and the abstract once
report_clock_latency -digits 1
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "Wrote the $corner view of $design"
