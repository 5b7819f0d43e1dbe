# Top power grid

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/floorplan.odb

# Join supply pins to VDD and VSS, the slices' M6 straps included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 for the top's own cells, M7 straps, and the M8 and M9 mesh
# The M9 straps become the supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset [expr {$strap_m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Reach every M6 strap of every slice from M7, closer over the SRAM columns
# Each column stands against the slice's west or east core edge, so its straps are placed
# from the slice outline, and the slice's mirror about the x axis moves none of them.
set abstract [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$abstract getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set column_straps [expr {int($sram_column_width / $sram_strap_pitch) + 1}]
set west_column [expr {$slice_core_space + $sram_strap_pitch / 4}]
set east_column [expr {$slice_width - $slice_core_space - $sram_column_width + $sram_strap_pitch / 4}]
set middle [expr {$west_column + $column_straps * $sram_strap_pitch}]
set middle_straps [expr {int(($east_column - $middle) / $strap_m7_pitch)}]
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset $middle \
  -number_of_straps $middle_straps
foreach offset [list $west_column $east_column] {
  add_pdn_stripe -grid slices -layer M7 -width $strap_m7_width -pitch $sram_strap_pitch -offset $offset \
    -number_of_straps $column_straps
}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch $v7_cut_pitch

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Stop on a slice strap that no M6 to M7 via lands on
set block [ord::get_db_block]
set missed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set vias {}
    foreach swire [[$block findNet [$mterm getName]] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape getBlockVia] ne "NULL" && [string match via6_7* [[$shape getBlockVia] getName]]} {
          lappend vias [$shape getBox]
        }
      }
    }
    set straps 0
    set reached 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set strap [odb::Rect]
        $strap init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $strap
        incr straps
        foreach via $vias {
          if {[$strap contains $via]} {
            incr reached
            break
          }
        }
      }
    }
    puts "[$inst getName] [$mterm getName]: $reached of $straps straps reached"
    incr missed [expr {$straps - $reached}]
  }
}
if {$missed} { error "$missed slice straps without a via" }

write_db $build/pdn.odb
