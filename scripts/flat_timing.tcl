# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set sdc $::env(SDC)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set top_level cce_top
if {[info exists ::env(TOP_LEVEL)]} { set top_level $::env(TOP_LEVEL) }
puts "Flat timing of $top_level, $mode mode, $corner corner"

# Name each slice's own parasitics
# A file name with %s takes the instance's name, for parasitics that carry the load of the
# top's wires over that instance.
set slice_spefs {}
foreach slice $slices {
  dict set slice_spefs $slice [string map [list %s $slice] $slice_spef]
}

# Stop on a missing input
foreach file [concat [list $top_netlist $top_spef $slice_netlist $sdc] [dict values $slice_spefs]] {
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    puts FAIL
    exit 1
  }
}
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the cells and link both levels
foreach lib $::env(LIBS) { read_liberty $lib }
puts "Reading $top_netlist and $slice_netlist"
read_verilog $top_netlist
read_verilog $slice_netlist
link_design $top_level

# Annotate the top's wires, then each slice's
puts "Reading the parasitics of $top_level"
read_spef $top_spef
foreach slice $slices {
  puts "Reading the parasitics of $slice"
  read_spef -path $slice [dict get $slice_spefs $slice]
}

# Constrain the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Keep the slice's SRAM derate
# The top's constraints have no SRAM, so the 10% derate of the SRAM's typical-only view
# stands in the slice's constraints alone.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Report setup and hold
set prefix $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > ${prefix}_hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set failures {}
puts [format "setup WNS %.1f ps, TNS %.1f ps" $setup [total_negative_slack -max]]
puts [format "hold WNS %.1f ps, TNS %.1f ps" $hold [total_negative_slack -min]]
if {$setup < 0} {
  puts [format "FAIL setup WNS %.1f ps" $setup]
  lappend failures setup
}
if {$hold < 0} {
  puts [format "FAIL hold WNS %.1f ps" $hold]
  lappend failures hold
}

if {$mode eq "func"} {
  # Collect every flop and SRAM clock pin of the core clock
  set sinks [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
  set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
  set sinks [concat $sinks [get_pins -of_objects $srams -filter "name == rclk || name == wclk"]]

  # Measure insertion midway between early and late
  # The clock port's driving cell counts in, as it does in the sign-off's clock figures.
  set total 0.0
  set latest {-1e9 ""}
  set earliest {1e9 ""}
  set counts {}
  set stream [open ${prefix}_insertion.tsv w]
  foreach pin $sinks {
    set name [get_full_name $pin]
    set insertion [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    puts $stream [format "%s\t%.1f" $name $insertion]
    set total [expr {$total + $insertion}]
    if {$insertion > [lindex $latest 0]} { set latest [list $insertion $name] }
    if {$insertion < [lindex $earliest 0]} { set earliest [list $insertion $name] }
    set level [lindex [split $name /] 0]
    if {$level ni $slices} { set level $top_level }
    dict incr counts $level
  }
  close $stream

  # Count the sinks of each level
  # A slice without sinks was not linked as its netlist, so nothing inside it was measured.
  foreach level [concat $top_level $slices] {
    if {![dict exists $counts $level]} {
      puts "FAIL no clock sink measured in $level"
      lappend failures sinks
      dict set counts $level 0
    }
  }
  puts "clock sinks: [llength $sinks] ([dict get $counts $top_level] in $top_level, [dict get $counts u_slice0] in u_slice0, [llength $srams] SRAMs)"

  # Hold the tree to the insertion and skew limits
  set insertion_limit 600.0
  set skew_limit 100.0
  set mean [expr {$total / max(1, [llength $sinks])}]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "insertion max %.1f ps at %s" {*}$latest]
  puts [format "insertion min %.1f ps at %s" {*}$earliest]
  puts [format "insertion mean %.1f ps, skew %.1f ps" $mean $skew]
  if {[lindex $latest 0] > $insertion_limit} {
    puts [format "FAIL insertion %.1f ps over the limit of %.0f ps" [lindex $latest 0] $insertion_limit]
    lappend failures insertion
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL skew %.1f ps over the limit of %.0f ps" $skew $skew_limit]
    lappend failures skew
  }

  # Scale the engines' trees to this corner
  # They are 600 ps at the slow corner and shrink at the fast corner as the block's own tree
  # does, so the fast session divides by the mean that the slow session wrote.
  set engine_tree 600.0
  set mean_file $reports/insertion_mean_slow.txt
  if {$corner eq "slow"} {
    set engine_latency $engine_tree
    set stream [open $mean_file w]
    puts $stream $mean
    close $stream
  } elseif {[file exists $mean_file]} {
    set stream [open $mean_file]
    set slow_mean [string trim [read $stream]]
    close $stream
    set engine_latency [expr {$engine_tree * $mean / $slow_mean}]
  } else {
    puts "FAIL the slow corner's mean insertion is missing ($mean_file)"
    puts FAIL
    exit 1
  }
  puts [format "engine tree latency %.1f ps" $engine_latency]

  # Clock the port engines virtually, with the core clock's period and uncertainty
  # The latency goes in as source latency, since network latency on a virtual clock is
  # dropped once clocks are propagated.
  create_clock -name engine -period [get_property [get_clocks clk] period]
  set_clock_latency -source $engine_latency [get_clocks engine]
  set_clock_uncertainty -setup 40 [get_clocks engine]
  set_clock_uncertainty -hold 10 [get_clocks engine]

  # Add the port budgets against the engines' clock
  set port_inputs [get_ports {ev*_valid ev*_data[*] gr*_ready}]
  set port_outputs [get_ports {ev*_ready gr*_valid gr*_data[*]}]
  set_input_delay -clock engine -add_delay -max 550 $port_inputs
  set_input_delay -clock engine -add_delay -min 0 $port_inputs
  set_output_delay -clock engine -add_delay -max 500 $port_outputs
  set_output_delay -clock engine -add_delay -min 0 $port_outputs

  # Time both directions, setup and hold
  file delete ${prefix}_ports.rpt
  foreach {direction side} {from max from min to max to min} {
    set paths [find_timing_paths -$direction [get_clocks engine] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      puts "FAIL no port path $direction the engines' clock"
      lappend failures ports
      continue
    }
    set slack 1e9
    foreach path $paths {
      if {[get_property $path slack] < $slack} {
        set slack [get_property $path slack]
        set worst $path
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set kind [expr {$direction eq "from" ? "inputs" : "outputs"}]
    set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    puts [format "port %s %s slack %.1f ps, %s" $kind $check $slack $path]
    if {$slack < 0} {
      puts [format "FAIL port %s %s slack %.1f ps" $kind $check $slack]
      lappend failures ports
    }
    report_checks -$direction [get_clocks engine] -path_delay $side -digits 1 >> ${prefix}_ports.rpt
  }
}

# Time the paths through the most loaded crossing nets
if {[info exists ::env(CROSSING_LOADS)] && $::env(CROSSING_LOADS) ne ""} {
  set stream [open $::env(CROSSING_LOADS)]
  gets $stream
  set loads {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] level net added
    set name [expr {$level eq $top_level ? $net : "$level/$net"}]
    lappend loads [list $name $added]
  }
  close $stream
  set sorted [lsort -real -decreasing -index 1 $loads]
  set top_nets [lsearch -all -inline -not -regexp $sorted {^u_slice}]
  set slice_nets [lsearch -all -inline -regexp $sorted {^u_slice}]
  set stream [open ${prefix}_crossing.rpt w]
  foreach entry [concat [lrange $top_nets 0 9] [lrange $slice_nets 0 9]] {
    lassign $entry name added
    set nets [get_nets -quiet $name]
    if {![llength $nets]} {
      puts "FAIL crossing net $name is not in the linked design"
      lappend failures crossing
      continue
    }
    set line [format "crossing net %s +%.2f fF:" $name $added]
    foreach side {max min} {
      set paths [find_timing_paths -through $nets -path_delay $side]
      if {[llength $paths]} {
        append line [format " %s slack %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack]]
      } else {
        append line " [expr {$side eq "max" ? "setup" : "hold"}] unconstrained"
      }
    }
    puts $stream $line
  }
  close $stream
  puts "Wrote the slack through the most loaded crossing nets of each level to ${prefix}_crossing.rpt"
}

# Close with the verdict
if {[llength $failures]} {
  puts FAIL
  exit 1
}
puts PASS
