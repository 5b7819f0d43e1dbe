# Timing model and abstract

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
if {$corner eq "slow" && [info exists open_layers]} {

  # Leave the layers above the slice's signal layers open to the top's signals
  # The slice routes signals on M2 to M5 and has only its supply straps on the layers
  # above, which stand in the abstract as its VDD and VSS pins. The whole-area obstruction
  # on those layers is taken out, so the top can route across the slice between the
  # straps, at right angles to the slice's M5 wires.
  set stream [open $views/$design.lef]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set in_obs 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} { set in_obs 1 }
    if {$in_obs && [regexp {^LAYER (\S+) ;$} $word -> layer]} {
      set dropping [expr {$layer in $open_layers}]
      if {$dropping} {
        incr dropped
        continue
      }
    } elseif {$dropping && [string match "RECT *" $word]} {
      continue
    } else {
      set dropping 0
    }
    if {$in_obs && $word eq "END"} { set in_obs 0 }
    lappend kept $line
  }
  if {$dropped != [llength $open_layers]} {
    error "found $dropped of the obstructions on $open_layers in the abstract"
  }
  set stream [open $views/$design.lef w]
  puts -nonewline $stream [join $kept \n]
  close $stream
}
puts "Wrote the $corner view of $design"
