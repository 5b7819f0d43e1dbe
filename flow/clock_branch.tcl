# Top registers' clock branch procedures

# List a net's loads and find its driver
proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend pins $iterm }
  }
  return $pins
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}

# Place one repeater of the trunk's make-up and return the net that it drives
proc branch_buffer {index x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $::clock_trunk_buffer]
  set inst [odb::dbInst_create $block $cell clock_branch_${index}_buffer]
  $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] [expr {round($y * $dbu) - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clock_branch_$index]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Lay the branch along the west region, up to its north end and back, a step at a time
# Each point of the path is the end of a step of at most one repeater distance.
proc branch_setup {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ::branch_x [expr {[$core xMin] / double($dbu) + $::west_region / 2}]
  set ::tap_y [expr {[[[$block findInst clock_registers_buffer] getBBox] yCenter] / double($dbu)}]
  set ::north [expr {[$core yMax] / double($dbu) - $::branch_margin}]
  set ::south [expr {[$core yMin] / double($dbu) + $::branch_margin}]
}
proc branch_point {length} {
  set up [expr {$::north - $::tap_y}]
  set span [expr {$::north - $::south}]
  if {$length <= $up} { return [expr {$::tap_y + $length}] }
  set length [expr {fmod($length - $up, 2 * $span)}]
  expr {$length <= $span ? $::north - $length : $::south + $length - $span}
}

# Build a branch of a given length, hang the tree on it, and read the registers' arrival
proc build_branch {length} {
  set block [ord::get_db_block]
  set old {}
  foreach inst [$block getInsts] {
    if {[string match clock_branch_* [$inst getName]]} {
      $inst setDoNotTouch 0
      [[$inst findITerm Y] getNet] setDoNotTouch 0
      lappend old $inst
    }
  }
  foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set steps [expr {max(1, int(ceil($length / $::clock_repeater_distance - 1e-6)))}]
  set net $::tap
  for {set step 1} {$step <= $steps} {incr step} {
    set net [branch_buffer $step $::branch_x [branch_point [expr {$length * $step / double($steps)}]] $net]
  }
  foreach iterm $::roots { $iterm connect $net }
  assign_ndr -ndr $::clock_trunk_ndr -net [$::tap getName]
  foreach branch_net [$block getNets] {
    if {[string match clock_branch_* [$branch_net getName]]} { assign_ndr -ndr $::clock_trunk_ndr -net [$branch_net getName] }
  }
  set property [odb::dbDoubleProperty_find $block branch_length]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $block branch_length $length
  } else {
    $property setValue $length
  }
  estimate_parasitics -placement
  mean [lmap arrival [register_arrivals $::core_clock slow] { middle $arrival }]
}

# List the branch's nets, the tap's first
proc branch_nets {} {
  set names [list [$::tap getName]]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_branch_* [$net getName]]} { lappend names [$net getName] }
  }
  return $names
}

