# Top clock tree figures

# Read a pin's rising clock arrival as {early late}
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Read the clock arrivals of the top's own registers, clock gates left out
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::slice_master || [llength [get_pins -quiet [get_full_name $cell]/GCLK]]} continue
    lappend arrivals [clock_arrival $pin $corner]
  }
  return $arrivals
}

# Read a slice model's internal clock latency at a slew, from its clock pin's table
proc internal_latency {liberty kind slew} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set table [string first "timing_type : ${kind}_clock_tree_path" $text]
  if {$table < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $table end] -> template values]} {
    error "no ${kind}_clock_tree_path table on the clock pin in $liberty"
  }
  set table [string first "lu_table_template($template)" $text]
  if {$table < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $table end] -> index]} {
    error "no template $template in $liberty"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  if {$slew <= [lindex $slews 0]} { return [lindex $delays 0] }
  for {set point 1} {$point < [llength $slews]} {incr point} {
    set high [lindex $slews $point]
    if {$slew <= $high} {
      set low [lindex $slews $point-1]
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $delays $point-1] + $share * ([lindex $delays $point] - [lindex $delays $point-1])}]
    }
  }
  lindex $delays end
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc middle {arrival} { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2} }

# Find the slices' clock pins
proc slice_clock_pins {} {
  lmap cell [get_cells -filter "ref_name == $::slice_master"] { get_pins [get_full_name $cell]/$::slice_clock_pin }
}

# Measure the tree across the hierarchy at one corner, on the slices' models
# A slice's sinks lie between its clock pin's arrival plus the model's least and greatest
# internal latency. Skew is taken between arrivals midway between early and late. The
# models' latencies carry no derate, so the latest sink inside a slice is read a little early.
proc measure_tree {corner} {
  set registers [register_arrivals $::core_clock $corner]
  set middles [lmap arrival $registers { middle $arrival }]
  set latest [tcl::mathfunc::max {*}[lmap arrival $registers { lindex $arrival 1 }]]
  set pin_latest 0.0
  foreach pin [slice_clock_pins] {
    set arrival [clock_arrival $pin $corner]
    set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
    set model [dict get $::slice_models $corner]
    lappend middles [expr {[middle $arrival] + [internal_latency $model min $slew]}]
    lappend middles [expr {[middle $arrival] + [internal_latency $model max $slew]}]
    set latest [expr {max($latest, [lindex $arrival 1] + [internal_latency $model max $slew])}]
    set pin_latest [expr {max($pin_latest, [lindex $arrival 1])}]
  }
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set registers_mean [mean [lrange $middles 0 [llength $registers]-1]]
  dict create slice_pins $pin_latest insertion $latest skew $skew registers $registers_mean
}

# Write the tree's figures at both corners to a report and the log, and return them
proc report_tree {file {access w}} {
  set figures {}
  set stream [open $file $access]
  foreach corner {slow fast} {
    set values [measure_tree $corner]
    set line [format "%s: slice clock pins by %.1f ps, insertion %.1f ps, skew %.1f ps, registers' mean %.1f ps" $corner \
      [dict get $values slice_pins] [dict get $values insertion] [dict get $values skew] [dict get $values registers]]
    puts $line
    puts $stream $line
    dict set figures $corner $values
  }
  close $stream
  return $figures
}
