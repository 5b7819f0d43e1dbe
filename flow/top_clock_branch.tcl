# Top registers' clock branch

source $::env(FLOW_CONFIG)
source flow/top_clock_figures.tcl
source flow/clock_branch.tcl

define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set figures_before [report_tree $reports/branch_before.rpt]

# Follow the delay buffers back from the tree's roots to the registers' tap buffer
# Each delay buffer went in just behind the tap, so the net clock_registers ends the chain.
set net [$block findNet clock_registers]
set roots [loads $net]
set delays {}
while {[string match clock_delay_* [[driver $net] getName]]} {
  set inst [driver $net]
  lappend delays $inst
  set net [[$inst findITerm A] getNet]
}
if {[[driver $net] getName] ne "clock_registers_buffer"} { error "the delay chain starts at [[driver $net] getName]" }
set tap $net
puts "[llength $delays] delay buffers ahead of [llength $roots] roots of the registers' tree"
if {![llength $delays]} { error "no delay buffers ahead of clock_registers" }

# Take the delay buffers out
# They are RVT buffers with no wire between them, so they scale from SS to FF like gates,
# while the slices' registers sit behind the wire of the trunk and the H. Balanced at SS, the
# registers then see the clock about 100 ps early at FF.
foreach iterm $roots { $iterm disconnect }
foreach inst $delays {
  set output [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
$tap setDoNotTouch 0
branch_setup

# Aim the registers at the slices' registers at the slow corner, as the tree step does
set slice_clock_pins [slice_clock_pins]
set slice_middle [mean [lmap pin $slice_clock_pins { middle [clock_arrival $pin slow] }]]
set slew [tcl::mathfunc::max {*}[lmap pin $slice_clock_pins { get_property $pin slew_max_rise }]]
set aim [expr {$slice_middle + [internal_latency [dict get $slice_models slow] max $slew]}]

# Find the branch length that meets the aim, by halving
set short 0.0
set long $branch_length_limit
set arrival [build_branch $long]
if {$arrival < $aim} { error [format "the registers reach %.1f ps behind %.0f um of branch, short of %.1f ps" $arrival $long $aim] }
while {$long - $short > $branch_resolution} {
  set length [expr {($short + $long) / 2}]
  set arrival [build_branch $length]
  if {$arrival < $aim} { set short $length } else { set long $length }
}
set arrival [build_branch $long]
puts [format "Branch of %.1f um, registers at %.1f ps, aim %.1f ps" $long $arrival $aim]

# Keep the branch as built
foreach name [branch_nets] { set_dont_touch [get_nets $name] }
foreach inst [$block getInsts] {
  if {[string match clock_branch_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
detailed_placement
estimate_parasitics -placement
set figures [report_tree $reports/branch_tree.rpt]
dict for {corner values} $figures {
  if {[dict get $values skew] > $skew_limit} { error "skew across the hierarchy [dict get $values skew] ps at $corner, over $skew_limit ps" }
}
if {[dict get $figures slow insertion] > $insertion_limit} {
  error "insertion delay [dict get $figures slow insertion] ps, over $insertion_limit ps"
}

# Repair hold again for the moved arrivals, then legalize
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and keep the tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/cts_latency_$corner.rpt
}
report_checks -path_delay min -scenes fast -group_path_count 30 -digits 1 > $reports/cts_hold.rpt
report_tns > $reports/cts_summary.rpt
report_wns >> $reports/cts_summary.rpt
report_worst_slack -max >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_tree $reports/cts_summary.rpt a
write_db $build/cts.odb
