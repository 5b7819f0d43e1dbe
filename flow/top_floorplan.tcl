# Top floorplan

source $::env(FLOW_CONFIG)

# Read the kit, the slice's views and the netlist
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# Find the slices and number them by name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp $slice_regexp [plain [$inst getName]] -> index]} {
    error "slice [plain [$inst getName]] does not match $slice_regexp"
  }
  dict set slices $index $inst
}
set slice_count [dict size $slices]
if {$slice_count != 2 * $slice_columns} {
  error "expected [expr {2 * $slice_columns}] slices, found $slice_count"
}
set master [$db findMaster $slice_master]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# Snap the channels and margins to the sites, rows and the joint grid
# Channels are rounded down, so that none is wider than its limit.
set row_site [[$db findMaster $tap_master] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set west [snap_up $west_region $joint_grid]
set strip [snap_up $edge_strip $row_height]
set row_channel [snap_down $channel_max $row_height]

# Place each column on the joint grid, no further than the channel limit from the last
set columns {}
set x $west
for {set column 0} {$column < $slice_columns} {incr column} {
  lappend columns $x
  set x [snap_down [expr {$x + $slice_width + $channel_max}] $joint_grid]
}
set column_channel [expr {[lindex $columns 1] - [lindex $columns 0] - $slice_width}]

# Size the core from the slice, the channels, the west region and the edge strips
set core_width [expr {[lindex $columns end] + $slice_width}]
set core_height [expr {2 * $strip + 2 * $slice_height + $row_channel}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
puts [format "Slice %.3f x %.3f um, channels %.3f um across and %.3f um high" \
  $slice_width $slice_height $column_channel $row_channel]
puts [format "West region %.3f um, edge strips %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $west $strip $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_width + $core_space}] [expr {$core_height + $core_space}]]
source $platform/openRoad/make_tracks.tcl

# Place the slices in two rows, port edges facing the die edges
# The north row keeps the slice's own orientation, and the south row is mirrored about
# the x axis, so both channel edges face the central channel.
set south_y [expr {$core_space + $strip}]
set north_y [expr {$south_y + $slice_height + $row_channel}]
dict for {index inst} $slices {
  set column [expr {$index % $slice_columns}]
  set north [expr {$index < $slice_columns}]
  set x [expr {$core_space + [lindex $columns $column]}]
  set y [expr {$north ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$north ? "R0" : "MX"}] -exact
  $inst setPlacementStatus FIRM
}

# Keep cells a few sites off the slice edges
set halo [expr {round($slice_halo * $dbu)}]
dict for {index inst} $slices {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Mark the regions: the west block in the west region, and the registers on each slice's
# pins in its half of the central channel, next to the slice's channel edge
# Global placement fills them after the scan swap and releases them when it is done.
proc region {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts [format "Region %s: %.1f x %.1f um at (%.1f, %.1f)" $name [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}
region west_block $core_space $core_space [expr {$core_space + $west}] [expr {$core_space + $core_height}]
set channel_middle [expr {$south_y + $slice_height + $row_channel / 2}]
dict for {index inst} $slices {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {$index < $slice_columns} {
    region port_$index $x1 $channel_middle $x2 [expr {$channel_middle + $row_channel / 2}]
  } else {
    region port_$index $x1 [expr {$channel_middle - $row_channel / 2}] $x2 $channel_middle
  }
}

# Fix the clock pin on the west edge, level with the central channel
# The clock trunk runs from there along the channel to the slices.
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $channel_middle] -force_to_die_boundary

# Put each port of a slice straight above or below the slice pin that it drives
# A port belongs to a slice when its net reaches exactly one slice, on the slice's port edge.
set die_top $die_height
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} continue
  set net [$bterm getNet]
  set pins {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
    }
  }
  set placed 0
  if {[llength $pins] == 1} {
    set iterm [lindex $pins 0]
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set slice_box [$inst getBBox]
    set at_north [expr {[$box yMax] == [$slice_box yMax] && [$inst getOrient] eq "R0"}]
    set at_south [expr {[$box yMin] == [$slice_box yMin] && [$inst getOrient] eq "MX"}]
    if {$at_north || $at_south} {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$at_north ? $die_top : 0}]
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
      set placed 1
    }
  }
  if {!$placed} { lappend west_ports $name }
}

# Fix the ports of the top's own chains on the west edge, each chain at its height
dict for {chain share} $scan_pin_heights {
  set y [expr {$core_space + $share * $core_height}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal -location [list 0 [expr {$y - 2.0}]] \
    -force_to_die_boundary
}

# Put the clocks, resets, APB and scan enable on the west edge
set free {}
foreach name $west_ports {
  set status [[$block findBTerm $name] getFirstPinPlacementStatus]
  if {$status ne "FIRM" && $status ne "FIXED"} { lappend free $name }
}
set_io_pin_constraint -pin_names $free -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Report and save the floorplan
report_design_area
write_db $build/floorplan.odb
