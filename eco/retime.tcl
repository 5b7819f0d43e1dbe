# Routed top timed again with new slice views

source $::env(FLOW_CONFIG)
set eco $::env(ECO_DIR)
set reports $eco/reports
file mkdir $reports

define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(ECO_ESTIMATES)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
source eco/layout_procs.tcl

# Read the banned masters of the late kit update
set banned [dict create]
set stream [open $::env(BANNED_CELLS)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} { dict set banned {*}$line }
}
close $stream
set classes [lsort -unique [dict values $banned]]
set_dont_use [concat $dont_use [dict keys $banned]]

# Time the layout on the update's extraction rules with the slices' new models
set rules $::env(ECO_RULES)
extract_parasitics -ext_model_file $rules
write_spef $eco/before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/before.spef
}
set before [cell_states]
set census_before [census]
set frame_before [frame]
set tree_before [clock_tree]
set timing_before [timing_figures]
puts "With the new slice views: $timing_before"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/before_hold.rpt

proc misses {figures} {
  return [expr {[dict get $figures setup_ss] < 0 || [dict get $figures hold_ff] < 0
                || [dict get $figures slew_misses] || [dict get $figures cap_misses]}]
}

# Repair only where the new views call for it
# Every cell stays locked and untouched, so repair can only add buffers on the failing nets.
set markers 0
set rerouted 0
if {[misses $timing_before]} {
  puts "Repairing: the new views leave misses"
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  repair_design
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_cell_moves -skip_last_gasp
  repair_timing -hold -hold_margin 5 -skip_cell_moves -skip_last_gasp
  detailed_placement
  set reroute [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 0
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
    }
  }
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set rerouted [dict size $reroute]
  global_connect
  global_route -end_incremental
  set kit_fill_cells {}
  foreach cell $fill_cells {
    if {![dict exists $banned $cell] && ![string match *x1_ASAP7_75t_SL $cell]} { lappend kit_fill_cells $cell }
  }
  filler_placement $kit_fill_cells
  global_connect
  set drc_report $reports/eco_drc.rpt
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set stream [open $drc_report]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
  global_connect
  extract_parasitics -ext_model_file $rules
  write_spef $eco/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco/eco.spef
  }
} else {
  puts "No repair: the new views leave no miss"
  file copy -force $eco/before.spef $eco/eco.spef
}
check_placement -verbose
write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells $view_remove_cells $eco/eco.v

# Count what changed and hold the result to the targets
set timing_after [timing_figures]
set census_after [census]
set after [cell_states]
set changed 0
set added 0
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} { incr changed }
}
dict for {name state} $after {
  if {![dict exists $before $name]} { incr added }
}
set failed {}
if {[misses $timing_after]} { lappend failed "timing missed" }
if {$markers} { lappend failed "$markers router markers" }
if {$changed} { lappend failed "$changed cells of the start changed" }
foreach class $classes {
  if {[dict get $census_after $class]} { lappend failed "banned $class present" }
}
if {[frame] ne $frame_before} { lappend failed "floorplan, pins or slices changed" }
if {[clock_tree] ne $tree_before} { lappend failed "clock tree changed" }
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/after_hold.rpt

set summary [open $reports/eco_summary.rpt w]
dict for {key value} $timing_before {
  puts $summary "func $key with the new views $value after [dict get $timing_after $key]"
}
puts $summary "logic cells before [dict get $census_before cells] after [dict get $census_after cells], added $added"
puts $summary "cells of the start changed $changed, nets routed again $rerouted, router markers $markers"
puts $summary "floorplan, pins, slices [expr {[frame] eq $frame_before ? "unchanged" : "CHANGED"}]"
puts $summary "clock nets [expr {[clock_tree] eq $tree_before ? "unchanged" : "CHANGED"}]"
puts $summary [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS"}]
close $summary
