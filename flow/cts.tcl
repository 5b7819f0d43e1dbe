# Slice clock tree

source $::env(FLOW_CONFIG)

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

# Price clock wires as M5, where the trunks are routed
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the tree through the clock gates to every flop and SRAM clock pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr
report_cts

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_clock_latency -digits 1 > $reports/cts_latency_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# Stop on an SRAM clock pin far from the registers' mean arrival
# A tree builder that gives macros a tree of their own clocks them early, and hold repair
# then pays for it at every SRAM input.
set mean [mean_clock_arrival clk slow]
foreach sram [get_cells -filter "ref_name == $sram_master"] {
  foreach name $sram_clock_pins {
    set pin [get_pins [get_full_name $sram]/$name]
    with_output_to_variable arrival {report_arrival -scene slow $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set offset [expr {($early + $late) / 2 - $mean}]
    puts [format "%s at %.1f ps from the mean of %.1f ps" [get_full_name $pin] $offset $mean]
    if {abs($offset) > $sram_clock_window} { error "[get_full_name $pin] is off the register tree" }
  }
}

# Repair setup at the slow corner, then hold at the fast one
# The setup margin keeps room for routing and the late kit update. The hold margin covers
# the gap between these estimates and extracted wires, and what flat timing at the top loses.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and timing on placement estimates
estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area > $reports/cts_area.rpt
report_cts -out_file $reports/cts_tree.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.rpt
}
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 30 -fields {slew cap input fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_tns > $reports/cts_summary.rpt
report_wns >> $reports/cts_summary.rpt
report_worst_slack -max >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt

write_db $build/cts.odb
