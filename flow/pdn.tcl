# Slice power grid

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/floorplan.odb

# Join supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5 and M6
# The M6 straps become the slice's supply pins, where the top's via stacks land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Lay closer M5 straps over the SRAMs, which draw most of the slice's current, and join
# the SRAMs' M4 supply bars to them and them to the M6 straps
define_pdn_grid -name srams -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_m5_width -pitch $sram_strap_m5_pitch \
  -offset [expr {$sram_strap_m5_pitch / 4}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
