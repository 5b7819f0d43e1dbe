# Functional ECO on a routed database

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

# Time the database as found, on the update's extraction rules
set rules $::env(ECO_RULES)
extract_parasitics -ext_model_file $rules
write_spef $eco/before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/before.spef
}
set before [cell_states]
set census_before [census]
set timing_before [timing_figures]
set frame_before [frame]
set tree_before [clock_tree]
puts "Before the ECO: $census_before"
puts "Before the ECO, functional mode: $timing_before"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/before_setup.rpt

# Read the patch
source $::env(PATCH)
puts "Patch: [llength $patch_cells] cells to add, [llength $patch_removed] to remove, [llength $patch_rewires] endpoints"

# Insert the changed logic
# Every net that gains or loses a pin is routed again.
remove_fillers
global_route -start_incremental
set reroute [dict create]
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "patch names net $name, which the database lacks" }
  return $net
}
set added {}
foreach entry $patch_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  if {[dict exists $banned $master_name]} { error "patch cell $name is of banned master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master_name has no pin $pin" }
    if {[string match "1'b*" $net_name]} { error "patch cell $name ties $pin to a constant" }
    set net [find_net $net_name]
    $iterm connect $net
    dict set reroute [$net getName] $net
  }
  lappend added $inst
}

# Move each changed endpoint to its new net
foreach entry $patch_rewires {
  lassign $entry inst_name pin old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no endpoint instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
    error "$inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [find_net $new_name]
  dict set reroute $old_name $old_net
}

# Remove the cells that the changed logic replaces
set removed_count 0
foreach name $patch_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name to remove" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
  }
  odb::dbInst_destroy $inst
  incr removed_count
}

# Drop the nets that the removal left without a pin
set dropped 0
dict for {name net} $reroute {
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    dict unset reroute $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "Inserted [llength $added] cells, removed $removed_count, dropped $dropped empty nets"

# Place each new cell at the mean of the pins it connects
# Cells that connect only to other new cells take the places of those, over a few passes.
foreach inst $added { $inst setPlacementStatus NONE }
for {set pass 1} {$pass <= 6} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] connects to no placed cell" }
}

# Hold every cell but the new ones in place
proc lock_others {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_others {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# Route again the nets in reroute, then fill and route in detail
# Fill goes without banned or drive-1 SLVT masters. Returns the router's marker count.
proc route_changed {label} {
  dict for {name net} $::reroute {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO, $label: [dict size $::reroute] nets routed again"
  global_connect
  global_route -end_incremental
  set kit_fill_cells {}
  foreach cell $::fill_cells {
    if {![dict exists $::banned $cell] && ![string match *x1_ASAP7_75t_SL $cell]} { lappend kit_fill_cells $cell }
  }
  filler_placement $kit_fill_cells
  global_connect
  check_placement -verbose
  set drc_report $::reports/eco_drc_$label.rpt
  lassign [split $::signal_layers -] bottom top
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  if {![file exists $drc_report]} { error "the router wrote no report $drc_report" }
  set stream [open $drc_report]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
  puts "Router markers left after the $label: $markers"
  global_connect
  check_placement -verbose
  return $markers
}

# Time the design on a fresh extraction with the update's rules
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  return [timing_figures]
}

proc misses {figures} {
  return [expr {[dict get $figures setup_ss] < 0 || [dict get $figures hold_ff] < 0
                || [dict get $figures slew_misses] || [dict get $figures cap_misses]}]
}

# Legalize the new cells, every other cell locked, and route their nets
lock_others
detailed_placement
unlock_others
check_placement -verbose
set markers [route_changed insertion]
set timing_inserted [extract_and_time $eco/inserted.spef]
puts "After the insertion, functional mode: $timing_inserted"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/inserted_setup.rpt

# Repair only the new logic and the nets it reaches, on the routed extraction
# Every cell of the kit update's layout and every net that the patch leaves alone is
# held, so that repair can only size the new cells and buffer their nets.
set patch_names [dict create]
foreach inst $added { dict set patch_names [$inst getName] 1 }
set repaired 0
if {[misses $timing_inserted]} {
  set repaired 1
  remove_fillers
  global_route -start_incremental
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $reroute [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $patch_names [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  set held_inputs {scan_en 0}
  dict for {port value} $held_inputs { unset_case_analysis [get_ports $port] }
  repair_design
  dict for {port value} $held_inputs { set_case_analysis $value [get_ports $port] }
  set eco_setup_margin 10
  set eco_hold_margin 5
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_cell_moves -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_last_gasp
  foreach net $held_nets { $net setDoNotTouch 0 }
  foreach inst $held_cells { $inst setDoNotTouch 0 }

  # Legalize what repair added, and route every net of a new cell again
  set reroute [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
      }
    }
  }
  lock_others
  detailed_placement
  unlock_others
  check_placement -verbose
  incr markers [route_changed repair]
}
write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells $view_remove_cells $eco/eco.v

# Time the result on a fresh extraction with the update's rules
set timing_after [extract_and_time $eco/eco.spef]
set census_after [census]
puts "After the ECO: $census_after"
puts "After the ECO, functional mode: $timing_after"
report_check_types -max_slew -max_capacitance -violators > $reports/after_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/after_hold.rpt
set stream [open $reports/after_patch_paths.rpt w]
close $stream
foreach name $patch_nets {
  report_checks -path_delay max -scenes slow -through [get_nets $name] -digits 1 >> $reports/after_patch_paths.rpt
}

# Sort the logic cells by what happened to them
set after [cell_states]
set touched [dict create resized 0 moved 0]
set others 0
set removed_logic 0
set removal [dict create]
foreach name $patch_removed { dict set removal $name 1 }
dict for {name state} $before {
  lassign $state master location orient
  if {![is_logic [$db findMaster $master]]} continue
  if {[dict exists $removal $name]} {
    incr removed_logic
    continue
  }
  incr others
  if {![dict exists $after $name]} {
    error "$name left the design, although the patch does not remove it"
  } elseif {[lindex [dict get $after $name] 0] ne $master} {
    dict incr touched resized
  } elseif {[lrange [dict get $after $name] 1 2] ne [list $location $orient]} {
    dict incr touched moved
  }
}
set added_logic 0
set repair_added 0
dict for {name state} $after {
  if {![dict exists $before $name] && [is_logic [$db findMaster [lindex $state 0]]]} {
    incr added_logic
    if {![dict exists $patch_names $name]} { incr repair_added }
  }
}
set touched_count [tcl::mathop::+ {*}[dict values $touched]]
set all_cells [dict get $census_before cells]
set change_share [format %.2f [expr {100.0 * ($added_logic + $removed_logic + $touched_count) / $all_cells}]]

# Hold the result to the targets
set failed {}
foreach class $classes {
  if {[dict get $census_after $class]} { lappend failed "banned $class present" }
}
if {$markers} { lappend failed "$markers router markers" }
if {[dict get $timing_after setup_ss] < 0} { lappend failed "setup missed" }
if {[dict get $timing_after hold_ff] < 0} { lappend failed "hold missed" }
if {[dict get $timing_after slew_misses] || [dict get $timing_after cap_misses]} { lappend failed "slew or capacitance missed" }
if {$touched_count} { lappend failed "$touched_count other cells touched" }
if {$change_share >= 1.0} { lappend failed "the change reaches 1% of the cells" }
if {[dict get $census_after slvt_share] > 32.0} { lappend failed "SLVT over 32%" }
if {[frame] ne $frame_before} { lappend failed "floorplan, pins or macros changed" }
if {[clock_tree] ne $tree_before} { lappend failed "clock tree changed" }

# Write the summary
set summary [open $reports/eco_summary.rpt w]
puts $summary "changed endpoints [llength $patch_rewires]"
puts $summary "logic cells before [dict get $census_before cells] after [dict get $census_after cells]"
puts $summary "cells added $added_logic (patch [llength $added], repair $repair_added), removed $removed_logic"
puts $summary "other cells $others, touched $touched_count: $touched"
puts $summary "change share ${change_share}% of the logic cells"
puts $summary "repair round after routing [expr {$repaired ? "run" : "not needed"}], router markers $markers"
dict for {key value} $timing_before {
  puts $summary "func $key before $value inserted [dict get $timing_inserted $key] after [dict get $timing_after $key]"
}
foreach class $classes {
  puts $summary "banned $class after [dict get $census_after $class]"
}
puts $summary "SLVT share before [dict get $census_before slvt_share]% after [dict get $census_after slvt_share]%"
puts $summary "floorplan, pins, macros [expr {[frame] eq $frame_before ? "unchanged" : "CHANGED"}]"
puts $summary "clock nets [expr {[clock_tree] eq $tree_before ? "unchanged" : "CHANGED"}]"
puts $summary [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS"}]
close $summary
