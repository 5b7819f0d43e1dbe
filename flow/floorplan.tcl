# Slice floorplan

source $::env(FLOW_CONFIG)

# Read the kit and the netlist
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Add up cell and SRAM area, each flop counted as its scan twin
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp $scan_flop_pattern $name]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { set excluded 1 }
    }
    if {!$excluded} {
      set master [$db findMaster [regsub $scan_flop_pattern $name $scan_flop_twin]]
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]

# Sort the SRAMs into the west and east columns
# State banks 0 to n/2-1 go west and the rest east, each column with one ring SRAM at its north end.
set banks [expr {$connections / 128}]
set west {}
set east {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $ring_sram_regexp $name -> index]} {
    set ring($index) $inst
  } elseif {[regexp $state_sram_regexp $name -> bank]} {
    lappend state($bank) $inst
  } else {
    error "SRAM $name is neither a state nor a ring SRAM"
  }
}
if {[array size ring] != 2 || [array size state] != $banks} {
  error "expected 2 ring SRAMs and $banks state banks, found [array size ring] and [array size state]"
}
lappend west $ring(0)
lappend east $ring(1)
for {set bank 0} {$bank < $banks} {incr bank} {
  if {[llength $state($bank)] != 2} { error "state bank $bank has [llength $state($bank)] SRAMs" }
  if {$bank < $banks / 2 || $banks == 1} {
    lappend west {*}$state($bank)
  } else {
    lappend east {*}$state($bank)
  }
}

# Size the core
set row_site [[$db findMaster $tap_master] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set srams_per_column [tcl::mathfunc::max [llength $west] [llength $east]]
set column_height [expr {$srams_per_column * $sram_height + ($srams_per_column - 1) * $column_gap + 2 * $macro_halo}]
set core_area [expr {($cell_area * (1 + $layout_allowance) + $sram_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_area / $core_width}]
if {$core_height < $column_height} {
  set core_height $column_height
  set core_width [expr {$core_area / $core_height}]
}
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set shape [expr {max($core_height / $core_width, $core_width / $core_height)}]
if {$shape > $max_aspect} {
  error [format "core %.2f x %.2f um exceeds an aspect of %.1f" $core_width $core_height $max_aspect]
}
puts [format "Cells with scan %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $cell_area $sram_area $core_width $core_height $rows $sites]

set die_box [list 0 0 [expr {$core_width + 2 * $core_space}] [expr {$core_height + 2 * $core_space}]]
set core_box [list $core_space $core_space [expr {$core_width + $core_space}] [expr {$core_height + $core_space}]]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# Place the columns against the west and east core edges, pins facing the centre
# The macro pins lie on its west edge, so the west column is mirrored about the y axis.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the horizontal pin layer's tracks and the height of an SRAM pin above the macro's origin
# Each SRAM goes down to the nearest height that puts its pins on these tracks, because the
# router finds no way into a macro pin that lies between tracks.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]] getGridPatternY 0] \
  track_origin track_count track_step
foreach mterm [[$db findMaster $sram_master] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_height [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  break
}

foreach {column x orientation} [list $west $core_left MY $east [expr {$core_right - $sram_width}] R0] {
  set count [llength $column]
  set height [expr {$count * $sram_height + ($count - 1) * $column_gap}]
  set rows_below [expr {int(($core_height - $height) / 2 / $row_height)}]
  set y [expr {$core_bottom + $rows_below * $row_height + $height - $sram_height}]
  foreach inst $column {
    set tracks [expr {int(floor((round($y * $dbu) + $pin_height - $track_origin) / double($track_step)))}]
    set y [expr {($track_origin + $tracks * $track_step - $pin_height) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - $sram_height - $column_gap}]
  }
}

# Keep cells out of a halo around each SRAM
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fix the clock pin at the middle of the channel edge
set die [$block getDieArea]
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {[$die yMin] / double($dbu)}]] \
  -force_to_die_boundary

# Give each chain its two pins at the north end of its strip
# The chain runs down the west half of its strip and back up the east half.
set core_width_um [expr {$core_right - $core_left}]
set top [expr {[$die yMax] / double($dbu)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_left + ($chain + 0.25) * $core_width_um / $scan_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list $x $top] -force_to_die_boundary
  set x [expr {$core_left + ($chain + 0.75) * $core_width_um / $scan_chains}]
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list $x $top] -force_to_die_boundary
}

# Put the port interface north and the level interface south, around the pins fixed above
proc free_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "FIXED"} {
        lappend names [get_full_name $port]
      }
    }
  }
  return $names
}
set north [free_ports $port_edge_pins]
set south [free_ports $channel_edge_pins]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Report and save the floorplan
report_design_area
write_db $build/floorplan.odb
