# Spare cells

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the areas that the SRAMs and their halos hold
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc kept_out {x y keepouts margin} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
      return 1
    }
  }
  return 0
}

# Check the masters, none of them banned
set masters {}
foreach name [concat [list $spare_tie] $spare_group $spare_flops] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare master $name is not in the kit" }
  foreach pattern $dont_use {
    if {[string match $pattern $name]} { error "spare master $name is barred by $pattern" }
  }
  dict set masters $name $master
}

# Lay a group at each grid point over the logic, leaving a group's width clear of each halo
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set gates_width 0
foreach name $spare_group {
  incr gates_width [[dict get $masters $name] getWidth]
}
set flops_width 0
foreach name $spare_flops {
  incr flops_width [[dict get $masters $name] getWidth]
}
set columns [expr {int(([$core dx] - $pitch / 2) / $pitch) + 1}]
set rows [expr {int(([$core dy] - $pitch / 2) / $pitch) + 1}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set groups 0
set cells 0
set flops 0
set short_groups 0

# The spare flip-flops take their clock pin from the clock port's net, so that the tree
# reaches them and an ECO that uses one has no clock to route. Tied low, the pin would leave
# an unclocked register, which sign-off's timing setup check does not pass.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
if {$clock_net eq "NULL"} { error "clock port $spare_clock_port has no net" }
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $row * $pitch}]
    if {[kept_out $x $y $keepouts [expr {$gates_width / 2}]]} continue

    # Leave the flip-flops out of a group that has no room for them
    set group_flops $spare_flops
    if {[kept_out $x $y $keepouts [expr {($gates_width + $flops_width) / 2}]]} {
      set group_flops {}
      incr short_groups
    }
    set group_width [expr {$gates_width + ([llength $group_flops] ? $flops_width : 0)}]

    # Tie every input of the group low through its own tie cell
    set prefix "spare_${row}_${column}"
    set tie [odb::dbInst_create $block [dict get $masters $spare_tie] "${prefix}_tie"]
    set tie_net [odb::dbNet_create $block "${prefix}_low"]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      }
    }
    $tie setLocation [expr {$x - $group_width / 2}] $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    # Place the gates in a row from the tie cell on
    set left [expr {$x - $group_width / 2 + [[$tie getMaster] getWidth]}]
    set index 0
    foreach name $spare_group {
      set master [dict get $masters $name]
      set inst [odb::dbInst_create $block $master "${prefix}_[string tolower [lindex [split $name _] 0]]_$index"]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set left [expr {$left + [$master getWidth]}]
      incr index
      incr cells
    }

    # Then the flip-flops, data inputs tied low and the clock pin on the clock net
    foreach name $group_flops {
      set master [dict get $masters $name]
      set inst [odb::dbInst_create $block $master "${prefix}_[string tolower [lindex [split $name _] 0]]_$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq $spare_flop_clock_pin} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      set left [expr {$left + [$master getWidth]}]
      incr index
      incr flops
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}
puts [format "Spare cells: %d groups of %d gates and %d flip-flops, %d gates, %d flip-flops and %d tie cells, %.1f um apart" \
  $groups [llength $spare_group] [llength $spare_flops] $cells $flops $groups $spare_pitch]
puts [format "Spare cells: %d groups without flip-flops, %.2f um wide with them and %.2f um without" \
  $short_groups [expr {($gates_width + $flops_width) / double($dbu)}] [expr {$gates_width / double($dbu)}]]

# Join the spares to the supplies
global_connect
write_db $build/place.odb
