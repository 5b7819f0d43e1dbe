# Late kit update ECO

source $::env(FLOW_CONFIG)
set eco $::env(ECO_DIR)
set reports $eco/reports
file mkdir $reports

define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
if {[file extension $::env(ECO_DB)] eq ".def"} {
  read_def $::env(ECO_DB)
} else {
  read_db $::env(ECO_DB)
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(ECO_ESTIMATES)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Read the banned masters and their classes
set banned [dict create]
set stream [open $::env(BANNED_CELLS)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} { dict set banned {*}$line }
}
close $stream
if {![dict size $banned]} { error "no banned master in $::env(BANNED_CELLS)" }
set classes [lsort -unique [dict values $banned]]

# Extract with the scaled rules and time the routed design
set rules $::env(ECO_RULES)
extract_parasitics -ext_model_file $rules
write_spef $eco/before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/before.spef
}

proc is_logic {master} {
  if {[$master isBlock] || [$master isFiller]} { return 0 }
  foreach pattern $::view_remove_cells {
    if {[string match $pattern [$master getName]]} { return 0 }
  }
  return 1
}

# Keep each cell's master and place, to find what the ECO changes
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Count logic cells, banned ones by class, and the SLVT share
proc census {} {
  set counts [dict create cells 0 slvt 0 fill_slvt_x1 0]
  foreach class $::classes { dict set counts $class 0 }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::banned $name]} { dict incr counts [dict get $::banned $name] }
    if {[string match *x1_ASAP7_75t_SL $name] && ![is_logic $master]} { dict incr counts fill_slvt_x1 }
    if {![is_logic $master]} continue
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  }
  dict set counts slvt_share [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  return $counts
}

proc timing_figures {} {
  return [dict create \
    setup_ss [format %.1f [worst_slack -max -scene slow]] \
    hold_ff [format %.1f [worst_slack -min -scene fast]] \
    slew_misses [sta::max_slew_violation_count] \
    cap_misses [sta::max_capacitance_violation_count]]
}

# Report the design as found
set before [cell_states]
set census_before [census]
set timing_before [timing_figures]
puts "Before the ECO: $census_before"
puts "Before the ECO, functional mode: $timing_before"
report_check_types -max_slew -max_capacitance -violators > $reports/before_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/before_hold.rpt

# Keep the outline, pins, macros and clock nets to compare at the end
proc frame {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set figures [list die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend figures pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend figures macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }
  }
  return $figures
}

proc clock_tree {} {
  set tree {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend tree [$net getName] [lsort $pins]
  }
  return $tree
}
set frame_before [frame]
set tree_before [clock_tree]
puts "Clock nets: [expr {[llength $tree_before] / 2}]"

# Masters that neither the platform's dont_use nor the update bars
proc allowed {name} {
  if {[dict exists $::banned $name]} { return 0 }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

proc smallest_allowed {pattern} {
  set best {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![string match $pattern $name] || ![allowed $name]} continue
      if {$best eq {} || [$master getWidth] < [$best getWidth]} { set best $master }
    }
  }
  if {$best eq {}} { error "no allowed master fits $pattern" }
  return $best
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend pins [$mterm getName] }
  }
  return [lsort $pins]
}

# Put a new cell where the banned one stood, for the legalizer to settle
proc place_new {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Replace an AOI or OAI by its AO or OA twin and an inverter
# The twin keeps the instance's name and input nets, so that reports and the netlist
# still point at the same logic.
proc decompose {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^(AOI|OAI)(\d+)x[^_]*_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind groups flavour]} {
    error "[$master getName] is no AOI or OAI of the kit"
  }
  set twin_master [smallest_allowed "[string range $kind 0 1]${groups}x*_ASAP7_75t_$flavour"]
  set inverter_master [smallest_allowed "INVx*_ASAP7_75t_$flavour"]
  set inputs [signal_pins $master INPUT]
  if {[signal_pins $twin_master INPUT] ne $inputs} {
    error "[$twin_master getName] has other inputs than [$master getName]"
  }
  set output [signal_pins $master OUTPUT]
  set nets [dict create]
  foreach pin [concat $inputs $output] {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $::block $twin_master $name]
  set inverter [odb::dbInst_create $::block $inverter_master ${name}_kit_inv]
  set middle [odb::dbNet_create $::block ${name}_kit_net]
  foreach pin $inputs {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm [signal_pins $twin_master OUTPUT]] connect $middle
  [$inverter findITerm [signal_pins $inverter_master INPUT]] connect $middle
  set out_net [dict get $nets $output]
  if {$out_net ne "NULL"} { [$inverter findITerm [signal_pins $inverter_master OUTPUT]] connect $out_net }
  lassign $location x y
  place_new $twin $x $y $orient
  place_new $inverter [expr {$x + [$twin_master getWidth]}] $y $orient
}

# Take the fill out and replace every banned instance
# A drive-1 SLVT cell becomes its LVT twin, which has the same outline and pins, so that
# neither it nor its wires move.
remove_fillers
set swapped {}
set decomposed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $banned $master_name]} continue
  if {[dict get $banned $master_name] eq "slvt_x1"} {
    set target [regsub {_ASAP7_75t_SL$} $master_name _ASAP7_75t_L]
    set master [$db findMaster $target]
    if {$master eq "NULL" || ![allowed $target]} { error "no allowed LVT twin for $master_name" }
    $inst swapMaster $master
    lappend swapped [list $inst $master_name]
  } else {
    decompose $inst
    incr decomposed
  }
}

proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Give the next SLVT drive to the swapped cells that end up near the setup limit
# The LVT twins cost up to about 90 ps on the slice's long paths, more than repair by
# buffers and sizing wins back without touching other cells.
set kit_swap_guard 40
set upsized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set faster 0
  foreach entry $swapped {
    lassign $entry inst original
    if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
    if {[output_slack $inst] >= $kit_swap_guard} continue
    regexp {^(.*?)x1_ASAP7_75t_SL$} $original -> base
    if {[catch {smallest_allowed "${base}x*_ASAP7_75t_SL"} master]} continue
    $inst swapMaster $master
    incr faster
  }
  incr upsized $faster
  puts "Pass $pass: $faster swapped cells to the next SLVT drive, worst setup [worst_slack -max -scene slow]"
  if {!$faster} break
}
puts "Banned instances replaced: [expr {[llength $swapped] - $upsized}] by their LVT twin, $upsized by a larger SLVT cell, $decomposed by a twin and an inverter"
global_connect
set_dont_use [concat $dont_use [dict keys $banned]]
set timing_swap [timing_figures]
puts "After the replacement, functional mode: $timing_swap"
write_db $eco/swap.odb
write_def $eco/swap.def

# Lock every cell, and repair from the scaled parasitics
# Slew and capacitance are repaired with the held inputs free, because sign-off judges
# every net, one that a mode holds constant too.
set swap_states [cell_states]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set held_inputs {scan_en 0}
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
set cap_margin [expr {[info exists eco_cap_margin] ? $eco_cap_margin : 0}]
set kit_setup_margin 40
set kit_hold_margin 5
global_route -start_incremental
dict for {port value} $held_inputs { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
dict for {port value} $held_inputs { set_case_analysis $value [get_ports $port] }
repair_timing -setup -setup_margin $kit_setup_margin -skip_pin_swap -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $kit_hold_margin -skip_cell_moves -skip_last_gasp

# Legalize the new and changed cells, the others staying where they are
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $swap_states $name] || [dict get $swap_states $name] ne $state
      || ![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
write_db $eco/repair.odb
write_def $eco/repair.def

# Pin shapes of a master, to tell a flavour swap from a change of pins
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Route again every net on a cell whose pins changed or moved, and every net that lost a pin
set reroute [dict create]
set moved_pins 0
foreach inst $changed {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master location orient
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]
        && [pin_shapes [$db findMaster $old_master]] eq [pin_shapes $master]} continue
  }
  incr moved_pins
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set reroute [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} { dict set reroute [$net getName] $net }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $changed] cells new or changed, $moved_pins with new or moved pins, [dict size $reroute] nets routed again"
global_connect
global_route -end_incremental

# Fill the rows again without banned or drive-1 SLVT fill, and route in detail
set kit_fill_cells {}
foreach cell $fill_cells {
  if {![dict exists $banned $cell] && ![string match *x1_ASAP7_75t_SL $cell]} { lappend kit_fill_cells $cell }
}
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
set drc_report $reports/eco_drc.rpt
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
if {![file exists $drc_report]} { error "the router wrote no report $drc_report" }
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
puts "Router markers left: $markers"
global_connect
check_placement -verbose
write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells $view_remove_cells $eco/eco.v

# Time the result on a fresh extraction with the scaled rules
extract_parasitics -ext_model_file $rules
write_spef $eco/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/eco.spef
}
set census_after [census]
set timing_after [timing_figures]
puts "After the ECO: $census_after"
puts "After the ECO, functional mode: $timing_after"
report_check_types -max_slew -max_capacitance -violators > $reports/after_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/after_hold.rpt

# Sort the logic cells that were not banned by what happened to them
set after [cell_states]
set touched [dict create resized 0 moved 0 removed 0]
set others 0
set added 0
dict for {name state} $before {
  lassign $state master location orient
  if {[dict exists $banned $master] || ![is_logic [$db findMaster $master]]} continue
  incr others
  if {![dict exists $after $name]} {
    dict incr touched removed
  } elseif {[lindex [dict get $after $name] 0] ne $master} {
    dict incr touched resized
  } elseif {[lrange [dict get $after $name] 1 2] ne [list $location $orient]} {
    dict incr touched moved
  }
}
dict for {name state} $after {
  if {![dict exists $before $name] && [is_logic [$db findMaster [lindex $state 0]]]} { incr added }
}
set touched_count [tcl::mathop::+ {*}[dict values $touched]]
set all_cells [dict get $census_before cells]
set touched_share [format %.2f [expr {100.0 * $touched_count / $all_cells}]]

# Hold the result to the update's rules
set failed {}
foreach class $classes {
  if {[dict get $census_after $class]} { lappend failed "banned $class left" }
}
if {[dict get $census_after fill_slvt_x1]} { lappend failed "drive-1 SLVT fill left" }
if {$markers} { lappend failed "$markers router markers" }
if {[dict get $timing_after setup_ss] < 0} { lappend failed "setup missed" }
if {[dict get $timing_after hold_ff] < 0} { lappend failed "hold missed" }
if {[dict get $timing_after slew_misses] || [dict get $timing_after cap_misses]} { lappend failed "slew or capacitance missed" }
if {$touched_share > 5.0} { lappend failed "over 5% of the other cells touched" }
if {[dict get $census_after slvt_share] > 32.0} { lappend failed "SLVT over 32%" }
if {[frame] ne $frame_before} { lappend failed "floorplan, pins or macros changed" }
if {[clock_tree] ne $tree_before} { lappend failed "clock tree changed" }

# Write the summary
set summary [open $reports/eco_summary.rpt w]
foreach class $classes {
  puts $summary "banned $class before [dict get $census_before $class] after [dict get $census_after $class]"
}
puts $summary "drive-1 SLVT fill before [dict get $census_before fill_slvt_x1] after [dict get $census_after fill_slvt_x1]"
puts $summary "replaced by LVT twin [expr {[llength $swapped] - $upsized}], by larger SLVT cell $upsized, by twin and inverter $decomposed"
puts $summary "logic cells before [dict get $census_before cells] after [dict get $census_after cells], added $added"
puts $summary "other cells $others, touched $touched_count ($touched_share%): $touched"
puts $summary "cells with new or moved pins $moved_pins, nets routed again [dict size $reroute]"
puts $summary "router markers $markers"
dict for {key value} $timing_before {
  puts $summary "func $key before $value replaced [dict get $timing_swap $key] after [dict get $timing_after $key]"
}
puts $summary "SLVT share before [dict get $census_before slvt_share]% after [dict get $census_after slvt_share]%"
puts $summary "floorplan, pins, macros [expr {[frame] eq $frame_before ? "unchanged" : "CHANGED"}]"
puts $summary "clock nets [expr {[clock_tree] eq $tree_before ? "unchanged" : "CHANGED"}]"
puts $summary [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS"}]
close $summary
