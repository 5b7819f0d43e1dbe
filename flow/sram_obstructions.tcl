# SRAM routing obstructions

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
read_db $build/pdn.odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $sram_obstruction_layer]

# Keep signal vias off the SRAM pins
# The pins lie at the macro's edge, some beside a supply bar of the macro on the same
# layer, and a via dropped onto such a pin from a wire over the macro breaks the bar's
# spacing. Over the SRAMs the router must leave every pin sideways on its own layer.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr count
}
puts "Obstructed $sram_obstruction_layer over $count SRAMs"
write_db $build/pdn.odb
