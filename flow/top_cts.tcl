# Top clock tree

source $::env(FLOW_CONFIG)
source flow/top_clock_figures.tcl

# Time setup at the slow corner and hold at the fast one
define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/placed.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Take the slice clock pins off the clock port
set port_net [[$block findBTerm $core_clock] getNet]
set slice_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend slice_pins [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
if {[llength $slice_pins] != 2 * $slice_columns} {
  error "[llength $slice_pins] slice clock pins on $core_clock, expected [expr {2 * $slice_columns}]"
}
foreach pin $slice_pins { [lindex $pin 0] disconnect }

# Build the registers' trees, through the clock gates, and the APB clock's tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr
report_cts
report_cts -out_file $reports/cts_tree.rpt

# Take the registers' tree off the clock port
set tree_pins [$port_net getITerms]
foreach iterm $tree_pins { $iterm disconnect }
puts "[llength $slice_pins] slice clock pins and [llength $tree_pins] roots of the registers' tree"

# Place a clock buffer on a net and return the net that it drives
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu) - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Repeat a net along the channel to another x, a buffer at each step and at the far end
proc clock_run {name input from to} {
  set steps [expr {max(1, int(ceil(abs($to - $from) / $::clock_repeater_distance - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from + ($to - $from) * $step / double($steps)}]
    set net [clock_buffer ${name}_$step $::clock_trunk_buffer $x $::trunk_y $net]
  }
  return $net
}

# Split the slice columns into a west and an east half down to single columns, whose last
# buffer drives the clock pins of the north and the south slice
proc clock_h {name input x columns} {
  if {[llength $columns] == 1} {
    foreach pin $::slice_pins {
      if {[lindex $pin 1] == [lindex $columns 0]} { [lindex $pin 0] connect $input }
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach side {west east} part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
    set side_x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    clock_h ${name}_$side [clock_run ${name}_$side $input $x $side_x] $side_x $part
  }
}

# Run the trunk from the clock pin to the middle of the central channel, then the H
set trunk_y [expr {[tcl::mathop::+ {*}[lmap pin $slice_pins { lindex $pin 2 }]] / [llength $slice_pins]}]
set columns [lsort -real -unique [lmap pin $slice_pins { lindex $pin 1 }]]
set middle_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 1.0}]
set root [clock_buffer clock_root $clock_root_buffer $root_x $trunk_y $port_net]
set middle [clock_run clock_trunk $root $root_x $middle_x]
clock_h clock_h $middle $middle_x $columns
puts [format "Trunk at y %.3f um from x %.3f um to %.3f um, H over %d columns" $trunk_y $root_x $middle_x [llength $columns]]

# Tap the registers' tree at the root
set registers [clock_buffer clock_registers $clock_trunk_buffer $root_x $trunk_y $root]
foreach iterm $tree_pins { $iterm connect $registers }
global_connect

# Keep the trunk and the H as built, at twice the width and spacing
create_ndr -name $clock_trunk_ndr -width *2 -spacing *2
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_(root|trunk|h)} [$net getName]]} { lappend trunk_nets [$net getName] }
}
foreach name $trunk_nets {
  assign_ndr -ndr $clock_trunk_ndr -net $name
  set_dont_touch [get_nets $name]
  set_dont_touch [get_cells ${name}_buffer]
}
puts "[llength $trunk_nets] nets in the trunk and the H"
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Aim the registers at the slices' clock pins plus their internal latency, at the slow corner
set slice_clock_pins [slice_clock_pins]
set slice_middle [mean [lmap pin $slice_clock_pins { middle [clock_arrival $pin slow] }]]
set slew [tcl::mathfunc::max {*}[lmap pin $slice_clock_pins { get_property $pin slew_max_rise }]]
set internal [internal_latency [dict get $slice_models slow] max $slew]
set aim [expr {$slice_middle + $internal}]
set registers_middle [mean [lmap arrival [register_arrivals $core_clock slow] { middle $arrival }]]
puts [format "Slice clock pins at %.1f ps, internal latency %.1f ps at a slew of %.1f ps" $slice_middle $internal $slew]
puts [format "Registers at %.1f ps, aim %.1f ps" $registers_middle $aim]

# Delay the registers' tree behind the tap until the registers meet the aim
# Each buffer goes in just behind the tap, so the tree's first pin moves the registers'
# mean arrival by as much as it moves itself.
set tree_input [get_pins -of_objects [get_nets clock_registers] -filter "direction == input"]
set start [middle [clock_arrival [lindex $tree_input 0] slow]]
set unaided $registers_middle
set step 0.0
set delays {}
while {$aim - $registers_middle > $step / 2} {
  if {[llength $delays] == 40} { error "the registers are still [expr {$aim - $registers_middle}] ps early behind 40 delay buffers" }
  lappend delays [insert_buffer -net clock_registers -buffer_cell $clock_delay_buffer -location [list $root_x $trunk_y] \
    -buffer_name clock_delay_ -net_name clock_delayed_]
  estimate_parasitics -placement
  set moved [expr {[middle [clock_arrival [lindex $tree_input 0] slow]] - $start}]
  set step [expr {$moved / [llength $delays]}]
  set registers_middle [expr {$unaided + $moved}]
}
set_dont_touch [get_cells clock_registers_buffer]
foreach buffer $delays { set_dont_touch $buffer }
puts [format "%d delay buffers of %.1f ps, registers at %.1f ps" [llength $delays] $step $registers_middle]
detailed_placement
estimate_parasitics -placement

# Delay the whole tree at its root until its latest sink nears the insertion limit
# The port engines launch and capture the port interfaces through 600 ps trees, so a block
# whose registers see the clock 150 ps earlier loses that much of every input's budget
# (flat port check: -34 ps on gr5_ready). Buffers between the clock pin and the root
# buffer move every sink alike and leave the skew as it is.
set figures [report_tree $reports/cts_tree_before_root_delay.rpt]
set trunk_figures $figures
set root_delays {}
set root_step 0.0
set latest [dict get $figures slow insertion]
while {$latest + $root_step < $root_delay_target} {
  if {[llength $root_delays] == 20} { error "the tree still ends at $latest ps behind 20 root delay buffers" }
  lappend root_delays [insert_buffer -net [[$block findBTerm $core_clock] getNet] -buffer_cell $clock_delay_buffer \
    -location [list $root_x $trunk_y] -buffer_name clock_root_delay_ -net_name clock_root_delayed_]
  estimate_parasitics -placement
  set figures [report_tree $reports/cts_tree_before_repair.rpt]
  set root_step [expr {([dict get $figures slow insertion] - $latest) / 1.0}]
  set latest [dict get $figures slow insertion]
}
foreach buffer $root_delays { set_dont_touch $buffer }
puts [format "%d root delay buffers, latest sink at %.1f ps" [llength $root_delays] $latest]
detailed_placement
estimate_parasitics -placement

# Stop on a tree over its budgets
set figures [report_tree $reports/cts_tree_before_repair.rpt]
set slow [dict get $figures slow]
# The trunk and the H are held to their budget without the root delay, which serves only to
# meet the port engines' trees.
set trunk_slow [dict get $trunk_figures slow]
if {[dict get $trunk_slow slice_pins] > $slice_clock_budget} {
  error "the trunk reaches a slice at [dict get $trunk_slow slice_pins] ps, over $slice_clock_budget ps"
}
if {[dict get $slow insertion] > $insertion_limit} { error "insertion delay [dict get $slow insertion] ps, over $insertion_limit ps" }
dict for {corner values} $figures {
  if {[dict get $values skew] > $skew_limit} { error "skew across the hierarchy [dict get $values skew] ps at $corner, over $skew_limit ps" }
  if {[dict get $values skew] > $skew_plan} { puts "Note: skew across the hierarchy over the plan of $skew_plan ps at $corner" }
}
report_clock_latency -scenes slow -include_internal_latency -digits 1 > $reports/cts_latency_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner, then hold at the fast one
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and timing on placement estimates
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area > $reports/cts_area.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/cts_latency_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 30 -fields {slew cap input fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_tns > $reports/cts_summary.rpt
report_wns >> $reports/cts_summary.rpt
report_worst_slack -max >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_tree $reports/cts_summary.rpt a

write_db $build/cts.odb
