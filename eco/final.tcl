# ECO final database, netlist and parasitics

source $::env(FLOW_CONFIG)
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/eco.odb

# Write the layout for sign-off and the GDS merge
write_db $build/final.odb
write_def $build/final.def

# Write the netlist without taps and fill
file mkdir $views
write_verilog -remove_cells $view_remove_cells $views/$design.v

# Extract with the update's rules, the same at every corner
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $views/$design.spef
puts "Wrote the ECO views of $design"
