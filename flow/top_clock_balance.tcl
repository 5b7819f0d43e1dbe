# Top clock balance on the routed extraction

source $::env(FLOW_CONFIG)
source flow/top_clock_figures.tcl
source flow/clock_branch.tcl

define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
foreach corner {slow fast} { read_spef -corner $corner $build/routed.spef }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# Read the sinks of one corner: the registers' arrivals and the slices' earliest and latest
proc sinks {corner} {
  set registers [lmap arrival [register_arrivals $::core_clock $corner] { middle $arrival }]
  set slices {}
  foreach pin [slice_clock_pins] {
    set arrival [clock_arrival $pin $corner]
    set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
    set model [dict get $::slice_models $corner]
    lappend slices [expr {[middle $arrival] + [internal_latency $model min $slew]}]
    lappend slices [expr {[middle $arrival] + [internal_latency $model max $slew]}]
  }
  list $registers $slices
}

# Skew at one corner with the registers moved by a shift
proc shifted_skew {sinks shift} {
  lassign $sinks registers slices
  set all [concat $slices [lmap value $registers { expr {$value + $shift} }]]
  expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}
}

set before [report_tree $reports/balance_before.rpt]
set slow_sinks [sinks slow]
set fast_sinks [sinks fast]

# Lift the root delay while the latest sink is too close to the insertion limit
# The root delay was set on placement estimates, and the trunk routed in the central
# channel among the buses comes out slower than its estimate. Every sink moves alike.
set root_removed 0
set reroute {}
remove_fillers
global_route -start_incremental
set port_net [[$block findBTerm $core_clock] getNet]
while {[dict get $before slow insertion] > $insertion_limit - $insertion_margin} {
  set delay {}
  foreach iterm [$port_net getITerms] {
    if {[string match clock_root_delay_* [[$iterm getInst] getName]]} { set delay [$iterm getInst] }
  }
  if {$delay eq ""} {
    error [format "the latest sink is at %.1f ps with no root delay left to lift" [dict get $before slow insertion]]
  }
  set output [[$delay findITerm Y] getNet]
  set delay_loads [loads $output]
  set shift [expr {[middle [clock_arrival [get_pins [[[lindex $delay_loads 0] getInst] getName]/A] slow]] - [middle [clock_arrival [get_pins [$delay getName]/A] slow]]}]
  $delay setDoNotTouch 0
  $output setDoNotTouch 0
  $port_net setDoNotTouch 0
  foreach iterm $delay_loads {
    set load [$iterm getInst]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $port_net
    $load setDoNotTouch 1
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  lappend reroute $port_net
  incr root_removed
  dict set before slow insertion [expr {[dict get $before slow insertion] - $shift}]
  puts [format "Lifted a root delay buffer of %.1f ps at SS" $shift]
}

# Find the branch and its delay at each corner on the extraction
set tap [[[$block findInst clock_registers_buffer] findITerm Y] getNet]
set last $tap
while {[llength [loads $last]] == 1 && [string match clock_branch_* [[[lindex [loads $last] 0] getInst] getName]]} {
  set last [[[[lindex [loads $last] 0] getInst] findITerm Y] getNet]
}
set roots [loads $last]
if {$last eq $tap} { error "no branch behind clock_registers_buffer" }
set branch_in [get_pins clock_registers_buffer/Y]
set branch_out [get_pins [[[lindex $roots 0] getInst] getName]/[[[lindex $roots 0] getMTerm] getName]]
foreach corner {slow fast} {
  dict set branch_delay $corner [expr {[middle [clock_arrival $branch_out $corner]] - [middle [clock_arrival $branch_in $corner]]}]
}
set ratio [expr {[dict get $branch_delay fast] / [dict get $branch_delay slow]}]
puts [format "Branch delay %.1f ps at SS and %.1f ps at FF" [dict get $branch_delay slow] [dict get $branch_delay fast]]

# Find the registers' shift that gives the least skew at the worse corner
# A change of the branch moves the registers at FF by the share of its SS delay that the
# routed branch shows.
set best_shift 0.0
set best_skew [expr {max([shifted_skew $slow_sinks 0.0], [shifted_skew $fast_sinks 0.0])}]
set unmoved $best_skew
for {set shift -100.0} {$shift <= 150.0} {set shift [expr {$shift + 1.0}]} {
  set skew [expr {max([shifted_skew $slow_sinks $shift], [shifted_skew $fast_sinks [expr {$ratio * $shift}]])}]
  if {$skew < $best_skew - 0.5} {
    set best_skew $skew
    set best_shift $shift
  }
}
puts [format "Registers' shift %.0f ps at SS (%.0f at FF): worse corner's skew %.1f ps, %.1f unmoved" \
  $best_shift [expr {$ratio * $best_shift}] $best_skew $unmoved]

# Lengthen or shorten the branch by that shift, found on placement estimates
set length [odb::dbDoubleProperty_find $block branch_length]
if {$length eq "NULL"} { error "the database holds no branch length" }
set length [$length getValue]
set new_length $length
if {abs($best_shift) >= $balance_min_shift} {
  branch_setup
  $tap setDoNotTouch 0
  set lock {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_branch_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend lock $inst
    }
  }
  estimate_parasitics -placement
  set start [mean [lmap arrival [register_arrivals $core_clock slow] { middle $arrival }]]
  set aim [expr {$start + $best_shift}]
  set short [expr {max($clock_repeater_distance, $length - 300.0)}]
  set long [expr {$length + 300.0}]
  while {$long - $short > $branch_resolution} {
    set middle_length [expr {($short + $long) / 2}]
    if {[build_branch $middle_length] < $aim} { set short $middle_length } else { set long $middle_length }
  }
  set new_length $long
  set arrival [build_branch $new_length]
  puts [format "Branch from %.1f to %.1f um, registers from %.1f to %.1f ps on estimates" $length $new_length $start $arrival]
  foreach name [branch_nets] { set_dont_touch [get_nets $name] }
  foreach inst [$block getInsts] {
    if {[string match clock_branch_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
  }
  detailed_placement
  foreach inst $lock { $inst setPlacementStatus PLACED }
  lappend reroute $tap
}

# Route the changed nets again, then extract and measure
if {[llength $reroute]} {
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_connect
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set drc_report $reports/balance_drc.rpt
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  if {![file exists $drc_report]} { error "the router wrote no report $drc_report" }
  set stream [open $drc_report]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
  puts "Router markers left: $markers"
  if {$markers} { error "$markers routing markers, see $drc_report" }
  global_connect
  check_placement -verbose
  write_db $build/routed.odb
  write_def $build/routed.def
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/routed.spef
  foreach corner {slow fast} { read_spef -corner $corner $build/routed.spef }
} else {
  global_route -end_incremental
}

# Report the tree before and after, and stop on one over its limits
set after [report_tree $reports/balance_after.rpt]
set summary [open $reports/balance_summary.rpt w]
puts $summary "root delay buffers lifted $root_removed"
puts $summary [format "branch %.1f um to %.1f um, registers' shift %.0f ps at SS" $length $new_length $best_shift]
foreach corner {slow fast} {
  puts $summary [format "%s: skew %.1f ps before, %.1f ps after; latest sink %.1f ps before, %.1f ps after" $corner \
    [dict get $before $corner skew] [dict get $after $corner skew] [dict get $before $corner insertion] [dict get $after $corner insertion]]
}
close $summary
dict for {corner values} $after {
  if {[dict get $values skew] > $skew_limit} { error "skew across the hierarchy [dict get $values skew] ps at $corner, over $skew_limit ps" }
}
if {[dict get $after slow insertion] > $insertion_limit} { error "insertion delay [dict get $after slow insertion] ps, over $insertion_limit ps" }
report_worst_slack -max
report_worst_slack -min
report_tns
