# Figures of a layout before and after an ECO
# The late kit update's script keeps its own copies of these, so that its stage is
# unchanged and rebuilds release 1.0's layouts with equal stage hashes.

proc is_logic {master} {
  if {[$master isBlock] || [$master isFiller]} { return 0 }
  foreach pattern $::view_remove_cells {
    if {[string match $pattern [$master getName]]} { return 0 }
  }
  return 1
}

# Keep each cell's master and place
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
  set counts [dict create cells 0 slvt 0]
  foreach class $::classes { dict set counts $class 0 }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::banned $name]} { dict incr counts [dict get $::banned $name] }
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

# Outline, pins and macros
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

# Clock nets and their pins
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
